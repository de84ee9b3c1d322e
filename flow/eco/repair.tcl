source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/eco/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/eco/$::env(LEVEL).tcl
set_thread_count $::env(THREADS)

set clock_tree_built 1
load_stage eco_route
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef [stage_path eco_route.spef]
set released [read_records [stage_path released_cells.txt]]

# rounds of routed repair on extracted parasitics
set rerouted {}
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  set setup [worst_slack_of max]
  set hold [worst_slack_of min]
  set rules [design_rule_violations]
  puts [format "eco repair round %d: setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations" \
    $round $setup $hold $rules]
  if {$setup >= 0.0 && $hold >= $eco_hold_margin && $rules == 0} {
    break
  }
  lappend rerouted {*}[repair_eco_round $released [stage_path reports/eco_repair_drc.rpt]]
  extract_parasitics -ext_model_file $extraction_rules
  write_spef [stage_path eco_repair.spef]
  read_spef [stage_path eco_repair.spef]
}

# antennas of the rerouted nets
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  set left [repair_eco_antennas $released [stage_path reports/eco_antenna_drc.rpt]]
  puts "eco antenna round $round: $left violations left"
  if {$left == 0} {
    break
  }
}

check_antennas -report_file [stage_path reports/eco_antennas.rpt]
check_constrained_endpoints
check_supply_pins
save_stage 8_eco

set channel [open [stage_path eco_repaired_nets.txt] w]
foreach name [lsort -unique $rerouted] {
  puts $channel [list net $name]
}
close $channel

extract_stage_parasitics 8_eco
report_stage_timing [stage_path reports/eco_timing.rpt]
report_design_rules [stage_path reports/eco_rules.rpt]
