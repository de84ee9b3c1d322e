source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

set clock_tree_built 1
load_stage 7_route
set_routing_layers -signal $signal_layers -clock $clock_layers
read_stage_parasitics 7_route
source flow/$::env(LEVEL)/eco.tcl

check_antennas -report_file [stage_path reports/eco_antennas.rpt]
check_constrained_endpoints
check_supply_pins
save_stage 8_eco

extract_stage_parasitics 8_eco
report_stage_timing [stage_path reports/eco_timing.rpt]
