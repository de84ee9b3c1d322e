source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

read_libraries
read_db [stage_path 4_place.odb]

# The timing view is written from the constraints without their driving
# cells, because the model would count the clock port's driver into every arc.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_timing_setup
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

estimate_parasitics -placement
write_abstract_lef [stage_path $design.lef]
write_timing_model -library_name ${design}_slow [stage_path ${design}_slow.lib]
