source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/floorplan.tcl
source flow/lib/regions.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

load_stage 3_place_global

# one group a grid square, and more over the units that change most
set anchors {}
foreach square [spare_grid_squares [spare_area_samples [expr {$spare_line_width / 2}]]] {
  lassign $square label x0 y0 x1 y1 x y
  lappend anchors [list $label $x $y]
}
set unit_of [units_of_cells $unit_patterns]
foreach {unit count} $spare_dense_units {
  lappend anchors {*}[spare_unit_anchors $unit_of $unit $count]
}

# Spare flops and clock gates hang on a main clock before the tree is
# built, so that the tree balances them and an ECO that uses one finds its
# clock in place. Each group takes the clocks of the flops around it.
set clock_nets {}
foreach clock $spare_clocks {
  dict set clock_nets $clock [main_clock_net $clock]
}
set labels {}
set spares {}
set group 0
foreach anchor $anchors {
  lassign $anchor label x y
  incr group
  set clocks [spare_local_clocks $x $y]
  dict set labels $group $label
  puts "spares: group $group on [join $clocks {, }]"
  lappend spares {*}[add_spare_group $group $x $y $clock_nets $clocks]
}
global_connect

detailed_placement
check_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

check_constrained_endpoints
check_supply_pins
report_spares [stage_path reports/spares.rpt] $labels
save_report spares_area.rpt report_design_area
save_stage 3_spares
