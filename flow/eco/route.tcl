source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

# the nets without wires are routed, the others stay as they are
set clock_tree_built 1
load_stage eco_netlist
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc [stage_path reports/eco_route_drc.rpt]
check_antennas -report_file [stage_path reports/eco_route_antennas.rpt]
check_constrained_endpoints
check_supply_pins
save_stage eco_route

extract_stage_parasitics eco_route
report_stage_timing [stage_path reports/eco_route_timing.rpt]
report_design_rules [stage_path reports/eco_route_rules.rpt]
