source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)

# the top reads the lane's hand-off views, so that both levels rest on sign-off's extraction
if {[llength $block_views] > 0} {
  set block_views [list $::env(LANE_OUT_DIR)/shc_lane]
}

# One corner a session: with several loaded, every view would get the slow
# corner's clock to output.
read_libraries [list $corner]
read_db [stage_path final.odb]

# The model is written from the constraints without their driving cells,
# because it would count the clock port's driver into every arc.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
set clock_tree_built 1
read_timing_setup
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

read_spef $::env(SPEF)

write_timing_model -library_name ${design}_$corner -corner $corner $out_dir/${design}_$corner.lib
report_checks -path_delay max -group_path_count 1 -format end -corner $corner
