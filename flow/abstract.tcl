source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/route.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output, which hides hold misses at the top.
set corner $::env(CORNER)
read_libraries [list $corner]
read_db [stage_path final.odb]

# The timing view is written from the constraints without their driving
# cells, because the model would count the clock port's driver into every arc.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set clock_tree_built 1
read_timing_setup
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell
read_stage_parasitics final

write_timing_model -library_name ${design}_$corner -corner $corner [stage_path ${design}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [stage_path $design.lef]
}
