source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/regions.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

load_stage 2_scan
set_routing_layers -signal $signal_layers
global_placement -density $place_density
release_regions
stitch_scan_chains $scan_ins $scan_outs $scan_chain_clocks $lockup_master
constrain_scan_lockups

check_constrained_endpoints
check_macro_placement
check_supply_pins 0
save_stage 3_place_global
write_verilog [stage_path place.v]
