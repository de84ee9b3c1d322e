source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/outline.tcl
source flow/lib/regions.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_timing_setup
check_constrained_endpoints
remove_buffers

source flow/$::env(LEVEL)/floorplan.tcl

check_macro_placement
check_supply_pins
save_report floorplan_area.rpt report_design_area
save_stage 1_floorplan
