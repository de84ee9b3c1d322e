source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

# The shift mode times paths that the functional mode leaves untimed: with
# one scan clock on every root, the Gray buses from the lanes reach the top's
# synchronizers as a same-clock path. The stage runs with the shift mode's
# constraints (SDC) and repairs hold alone, with the functional margin.
# The scan clock reaches each lane's two clock pins, and scan_en and
# test_mode are tied, which a lane's timing view cannot follow inside.
# Sign-off times the lanes in the shift mode from the same views.
set allowed_sdc_warnings {STA-3792 STA-3793}
set clock_tree_built 1
load_stage 8_eco
set_routing_layers -signal $signal_layers -clock $clock_layers
read_stage_parasitics 8_eco

# The whole block's mean clock arrival takes in the lanes' registers, which
# the clock reaches later than the top's own, and the tester's strobe of the
# outputs counts from it. A level with a guard repairs its outputs' hold
# against a strobe that much later than its own mean arrival.
if {[info exists shift_output_hold_guard]} {
  set_output_delay {*}[at_mean_arrival scan_clk] -min [expr {-$shift_output_hold_guard}] [all_outputs]
}

set hold [worst_slack_of min]
puts [format "shift mode hold before repair: %.3f ns" $hold]
set balanced_nets {}
if {[info exists shift_hold_balance_pins]} {
  set balanced_nets [get_nets -of_objects [get_pins $shift_hold_balance_pins]]
}
if {$hold < $shift_hold_margin || [llength $balanced_nets] > 0} {
  global_route -start_incremental

  # A bus whose spread is bounded takes the same delay cell on every bit,
  # and the repair leaves its nets alone.
  foreach net $balanced_nets {
    insert_buffer -buffer_cell $shift_hold_balance_cell -net $net -buffer_name shift_balance -net_name shift_balance
  }
  if {[llength $balanced_nets] > 0} {
    set balance_cells [get_cells shift_balance*]
    puts "shift mode: [llength $balance_cells] delay cells on the balanced nets"
    set_dont_touch $balanced_nets
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $balance_cells -filter "direction == output"]]
  }

  repair_timing -hold -hold_margin $shift_hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc [stage_path reports/shift_drc.rpt]
}

check_antennas -report_file [stage_path reports/shift_antennas.rpt]
check_supply_pins
save_stage 8_shift

extract_stage_parasitics 8_shift
report_stage_timing [stage_path reports/shift_timing.rpt]
