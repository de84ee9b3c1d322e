source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/lib/scan.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/eco/fix.tcl
set_thread_count $::env(THREADS)

# a copy of the released routed layout, fill included
set clock_tree_built 1
read_libraries
read_db $::env(START_ODB)
read_timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
set cells_before [cell_places]

# the fix: spare pins off their ties, loads onto the spares
source [expr {[info exists ::env(FIX_TABLE)] ? $::env(FIX_TABLE) : "flow/eco/$::env(LEVEL).tcl"}]
check_fix $fix_connections $fix_spares
set lengths_before [fix_net_lengths $fix_connections]
global_route -start_incremental
set touched [apply_fix $fix_connections [stage_path reports/eco_fix.txt]]

# only the changed nets lose their wires and are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [stage_path reports/eco_route_drc.rpt]
report_fix_wires $touched $lengths_before [stage_path reports/eco_wires.txt]

# A diode is a base-layer cell, so an antenna on a rerouted net is mended by
# a jumper to a higher layer.
if {[check_antennas -report_file [stage_path reports/eco_antennas.rpt]] > 0} {
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -output_drc [stage_path reports/eco_route_drc.rpt]
  if {[check_antennas -report_file [stage_path reports/eco_antennas.rpt]] > 0} {
    error "eco: antenna violations left after the jumpers"
  }
}
check_same_cells $cells_before
check_constrained_endpoints
check_supply_pins
save_stage 9_fill
