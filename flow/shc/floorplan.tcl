# die and rows
set outline [chip_outline [dict get $outline_frozen_cell_area lane] [dict get $outline_frozen_cell_area top]]
lassign [site_size CoreSite] site_width row_height
lassign [master_size $lane_master] lane_width lane_height
if {abs($lane_width - [dict get $outline lane_width]) > 0.001 || abs($lane_height - [dict get $outline lane_height]) > 0.001} {
  error "the lane views are $lane_width x $lane_height um, the outline wants [dict get $outline lane_width] x [dict get $outline lane_height] um"
}
set lane_channel [dict get $outline channel]
set die_width [dict get $outline die_width]
set die_height [dict get $outline die_height]
set core_x0 $outline_margin_x
set core_y0 $outline_margin_y
set core_x1 [expr {$core_x0 + [dict get $outline sites] * $site_width}]
set core_y1 [expr {$core_y0 + [dict get $outline rows] * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_kit_tracks
set_routing_layers -signal $signal_layers

# lanes stacked on the west edge, lane 0 at the south
set lanes [insts_of_master $lane_master]
set lane_x [expr {$core_x0 + $west_strip}]
set lane_spans {}
foreach lane $lanes {
  set index [regsub {.*([0-9])$} [$lane getName] {\1}]
  set y [expr {$core_y0 + $index * ($lane_height + $lane_channel)}]
  place_macro -macro_name [$lane getName] -location [list $lane_x $y] -orientation R0 -exact
  dict set lane_spans $index [list $y [expr {$y + $lane_height}]]
}
set stack_x1 [expr {$lane_x + $lane_width}]

# srams in R90 beside the reader strip, pins facing east into the logic, with
# the slot buffers at the north beside the stream pins and the pilot history
# below them
set reader_x0 [expr {$stack_x1 + $lane_halo}]
set reader_x1 [expr {$reader_x0 + $reader_width}]
lassign [master_size $sram_master] sram_length sram_depth
set sram_x [expr {$reader_x1 + $sram_halo}]
set sram_y [expr {$core_y1 - $sram_length}]
set slot_srams {}
set pilot_srams {}
foreach sram [insts_of_master $sram_master] {
  set name [$sram getName]
  if {[matches_any $slot_patterns $name]} {
    lappend slot_srams $sram
  } elseif {[matches_any $pilot_patterns $name]} {
    lappend pilot_srams $sram
  } else {
    error "sram $name is neither a slot buffer nor the pilot history"
  }
}
foreach sram [concat $slot_srams $pilot_srams] {
  place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R90 -exact
  if {$sram in $slot_srams} {
    set stream_low $sram_y
  }
  set sram_y [expr {$sram_y - 2 * $sram_halo - $sram_length}]
}

# rows stop 1 um short of every macro, the srams keep 10 um free all round,
# and the lane stack keeps 10 um on its east side, where the readers meet it
cut_rows -halo_width_x 1.0 -halo_width_y 1.0
foreach sram [concat $slot_srams $pilot_srams] {
  keep_out $sram $sram_halo
}
lassign [box_microns [[lindex $lanes 0] getBBox]] x0 stack_y0
lassign [box_microns [[lindex $lanes end] getBBox]] x0 y0 x1 stack_y1
create_blockage -region [list $lane_x $stack_y0 [expr {$stack_x1 + $lane_halo}] $stack_y1]

# every pin where release 1.1 put it, from the pin table: the pins of each
# lane within its span of the west edge, core_clk at the middle of the east
# edge with command and response around it, the stream beside the slot
# buffers and the test pins south under the column
place_pins_from_table flow/shc/pins.def

# regions for each lane's boundary registers against its east edge and for
# the rest of the column, which leave the west strip to the lane clock muxes
set boundary {}
set readers {}
set lane_muxes {}
foreach lane $lanes {
  set index [regsub {.*([0-9])$} [$lane getName] {\1}]
  set pins {}
  foreach iterm [$lane getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [string match *scan* $pin] || $pin eq "test_mode"} {
      continue
    }
    if {$pin eq "lane_clk"} {
      lappend lane_muxes [driver_inst [$iterm getNet]]
    } else {
      lappend pins $iterm
    }
  }
  set members [registers_at $pins]
  foreach register $members {
    set q_net [[$register findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      continue
    }
    foreach load [net_loads $q_net] {
      set next [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [[$next getMaster] findMTerm CLK] ne "NULL"} {
        lappend members $next
      }
    }
  }
  dict set readers $index [lsort -unique $members]
  lappend boundary {*}[dict get $readers $index]
}
set main {}
foreach inst [std_cells] {
  if {$inst ni $boundary && $inst ni $lane_muxes} {
    lappend main $inst
  }
}

set main_boxes [list [list $reader_x1 $core_y0 $core_x1 $core_y1]]
set below $core_y0
dict for {index span} $lane_spans {
  lassign $span y0 y1
  make_region reader_$index [list [list $reader_x0 $y0 $reader_x1 $y1]] [dict get $readers $index]
  lappend main_boxes [list $reader_x0 $below $reader_x1 $y0]
  set below $y1
}
lappend main_boxes [list $reader_x0 $below $reader_x1 $core_y1]
make_region main $main_boxes $main

# power grid of Metal1 rails and TopMetal1 straps in the column, TopMetal2
# straps across the die that join the lanes' TopMetal1 pins, and TopMetal1
# over the srams' Metal4 supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
set top_strap_pitch [expr {floor(($lane_height + $lane_channel) / $top_straps_per_lane / 0.01) * 0.01}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}
define_pdn_grid -name lane_grid -macro -cells $lane_master -grid_over_boundary
add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo 1.0
add_pdn_connect -grid sram_grid -layers {Metal4 TopMetal1}
pdngen
