source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl
source flow/lib/route.tcl
source tools/repair_hooks.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

set clock_tree_built 1
load_stage 5_clock
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
protect_block_pins
global_route -congestion_report_file [stage_path reports/congestion.rpt]
estimate_parasitics -global_routing
report_stage_timing [stage_path reports/route_global_before_repair.rpt]

global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $hold_margin {*}[route_repair_options]
detailed_placement
check_placement
global_route -end_incremental

repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas -report_file [stage_path reports/route_global_antennas.rpt]
estimate_parasitics -global_routing

check_constrained_endpoints
check_supply_pins
save_report route_global_area.rpt report_design_area
report_design_rules [stage_path reports/route_global_rules.rpt]
report_stage_timing [stage_path reports/route_global_timing.rpt]
save_stage 6_route_global
