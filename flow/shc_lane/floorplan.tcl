# die and rows
set outline [chip_outline [dict get $outline_frozen_cell_area lane] [dict get $outline_frozen_cell_area top]]
lassign [site_size CoreSite] site_width row_height
set core_x0 $outline_margin_x
set core_y0 $outline_margin_y
set core_x1 [expr {$core_x0 + [dict get $outline lane_sites] * $site_width}]
set core_y1 [expr {$core_y0 + [dict get $outline lane_rows] * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [dict get $outline lane_width] [dict get $outline lane_height]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_kit_tracks
set_routing_layers -signal $signal_layers

# srams along the north edge in the east, pins facing south
lassign [master_size $sram_master] sram_width sram_height
set srams [insts_of_master $sram_master]
set sram_y [expr {$core_y1 - $sram_height}]
set sram_x [expr {$core_x1 - $sram_width}]
foreach sram [lreverse $srams] {
  place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
  set sram_x [expr {$sram_x - $sram_gap - $sram_width}]
}
set sram_west [expr {$sram_x + $sram_gap + $sram_width}]

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
foreach sram $srams {
  keep_out $sram $sram_halo
}

# every pin where release 1.1 put it (front end pins west, top pins east
# within the strip), from the pin table
set strip_top [expr {$sram_y - $sram_halo}]
place_pins_from_table flow/shc_lane/pins.def

# unit regions, sized from the cell area of each unit
set unit_of [units_of_cells $unit_patterns]
dict for {unit area} [unit_areas $unit_of] {
  puts [format "unit %-12s %10.0f um2" $unit $area]
}

set read_pins {}
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {[string match B_DOUT* [[$iterm getMTerm] getName]]} {
      lappend read_pins $iterm
    }
  }
}
set read_registers [registers_at $read_pins]
set gray_ports {}
foreach name [port_names $gray_pins] {
  lappend gray_ports [[ord::get_db_block] findBTerm $name]
}
set gray_registers [registers_at $gray_ports]
set placed_apart [concat $read_registers $gray_registers]

set west_edge [expr {$sram_west - $sram_halo}]
set west_capacity [expr {($west_edge - $core_x0) * ($core_y1 - $core_y0) * $region_density}]
set west_cells {}
set west_area 0.0
set searcher_cells {}
set strip_cells {}
foreach inst [std_cells] {
  set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : ""}]
  if {$inst in $placed_apart} {
    continue
  } elseif {$unit in $west_units} {
    lappend west_cells $inst
    set west_area [expr {$west_area + [cell_area $inst]}]
  } elseif {$unit eq "searcher"} {
    lappend searcher_cells $inst
  } else {
    lappend strip_cells $inst
  }
}

# the searcher fills the west region and spills into the west of the strip
set spill {}
set spill_area 0.0
foreach inst [lsort -command compare_names $searcher_cells] {
  set west_area [expr {$west_area + [cell_area $inst]}]
  if {$west_area <= $west_capacity} {
    lappend west_cells $inst
  } else {
    lappend spill $inst
    set spill_area [expr {$spill_area + [cell_area $inst]}]
  }
}

set read_band [expr {$strip_top - $read_band_height}]
set spill_x1 [expr {$west_edge + $spill_area / ($read_band - $core_y0) / $region_density}]
set spill_x1 [expr {min($spill_x1, ($west_edge + $core_x1) / 2)}]
lassign [port_span $gray_pins] gray_low gray_high
set gray_x0 [expr {$core_x1 - $gray_cluster_width}]
set gray_y0 [expr {max($core_y0, $gray_low - $gray_cluster_margin)}]
set gray_y1 [expr {min($read_band, $gray_high + $gray_cluster_margin)}]

make_region west [list [list $core_x0 $core_y0 $west_edge $core_y1]] $west_cells
if {[llength $spill] > 0} {
  make_region strip_west [list [list $west_edge $core_y0 $spill_x1 $read_band]] $spill
} else {
  set spill_x1 $west_edge
}
make_region strip_east [list \
  [list $spill_x1 $core_y0 $gray_x0 $read_band] \
  [list $gray_x0 $core_y0 $core_x1 $gray_y0] \
  [list $gray_x0 $gray_y1 $core_x1 $read_band]] $strip_cells
make_region read_registers [list [list $west_edge $read_band $core_x1 $strip_top]] $read_registers
make_region gray_cluster [list [list $gray_x0 $gray_y0 $core_x1 $gray_y1]] $gray_registers

# power grid of Metal1 rails, TopMetal1 straps as supply pins and Metal5 over the srams
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo $sram_halo
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
pdngen
