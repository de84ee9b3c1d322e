source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/handoff/constraints.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
set mode $::env(MODE)
if {[llength $block_views] > 0} {
  set block_views [list $::env(LANE_OUT_DIR)/shc_lane]
}

# the slow corner alone, as sign-off reads each corner
read_libraries {slow}
read_db [stage_path final.odb]
read_spef $::env(SPEF)

# The mode's constraints as sign-off reads them: test pins held in the
# functional mode, and port budgets from the routed clock tree.
set clock_tree_built 1
if {$mode eq "func"} {
  set test_pins held
}
set warnings [read_constraints_warnings constraints/${design}_$mode.sdc]
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $out_dir/${design}_$mode.sdc
write_constraint_summary $work_dir/${design}_${mode}_project.txt
write_lines $work_dir/${design}_${mode}_project_warnings.txt $warnings
