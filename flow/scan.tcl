source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

load_stage 1_floorplan
swap_scan_flops $scan_enable
check_supply_pins
save_stage 2_scan
