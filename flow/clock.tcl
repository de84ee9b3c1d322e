source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/clock.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

load_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers
center_clock_gates [stage_path reports/clock_gates.rpt]
detailed_placement
check_placement
estimate_parasitics -placement
source flow/$::env(LEVEL)/clock.tcl

# constraints again, now against the built tree
set clock_tree_built 1
read_timing_setup
estimate_parasitics -placement
report_clock_tree [stage_path reports/clock_tree_built.rpt]

repair_timing -setup -hold -setup_margin $clock_setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

check_constrained_endpoints
check_supply_pins
save_report clock_area.rpt report_design_area
report_design_rules [stage_path reports/clock_rules.rpt]
report_clock_tree [stage_path reports/clock_tree.rpt]
report_stage_timing [stage_path reports/clock_timing.rpt]
save_stage 5_clock
