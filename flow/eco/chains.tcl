source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/eco/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

# chains of the released layout, in shift order
read_libraries {slow}
read_db $::env(START_ODB)
set chains [scan_chain_order $scan_ins $scan_outs]
foreach chain $chains {
  puts "released chain [lindex $chain 0]: [llength [lindex $chain 1]] flops to [lindex $chain 2]"
}
write_chains [stage_path scan_chains.txt] $chains
