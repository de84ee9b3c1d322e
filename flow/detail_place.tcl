source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/ties.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

load_stage 3_spares
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
# every port gets a buffer of its own, so that no port meets logic directly
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin $placed_setup_margin
merge_tie_cells sg13g2_tielo $tie_fanout $tie_reach
merge_tie_cells sg13g2_tiehi $tie_fanout $tie_reach
detailed_placement
check_placement
optimize_mirroring
estimate_parasitics -placement

check_constrained_endpoints
check_supply_pins
save_report placed_area.rpt report_design_area
report_design_rules [stage_path reports/placed_rules.rpt]
report_stage_timing [stage_path reports/placed_timing.rpt] $placed_slack_targets
save_stage 4_place
