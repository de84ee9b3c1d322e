source flow/lib/design.tcl
source flow/lib/scan.tcl
source flow/eco/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

# The new netlist with the released chains stitched into it, so that the
# layout keeps every scan connection that it has. The new flops stay plain
# flops here and are stitched on the layout, by place.
read_lefs
read_libraries {slow}
read_verilog $::env(NETLIST)
link_design $design
restore_scan_chains [read_chains [stage_path scan_chains.txt]] $scan_enable
write_verilog [stage_path target.v]
