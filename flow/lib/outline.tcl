# Both outlines come from one calculation, because the top's placeable area
# is what the 3:2 die leaves beside the lane stack, and a lane one row taller
# moves the top by some five points. The lane's height is chosen so that the
# top reaches the target with its channel nearest the preferred one, then
# the channel takes up the rest.
set outline_utilization 0.56
set outline_repair_growth 0.13
set outline_aspect 1.5
set outline_margin_x 4.80
set outline_margin_y 3.78
set outline_channel_min 10.0
set outline_channel_max 30.0
set outline_channel_preferred 15.0
set outline_lane_srams {RM_IHPSG13_2P_512x32_c2_bm_bist 2}
set outline_top_srams {RM_IHPSG13_1P_512x32_c2_bm_bist 3}

# The outline was frozen with the RTL and is worked out from the cell areas
# of the netlists at RTL freeze (release 1.0, commit b2cd4da), so that a
# later netlist keeps the die, the pins and the top's channel.
set outline_frozen_cell_area {lane 331358.43 top 278457.78}

# cell area of a synthesized netlist as it will be placed, with flops as scan
# flops and without the buffers that the floorplan removes
proc netlist_cell_area {file} {
  set db [ord::get_db]
  set areas {}
  set total 0.0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+)\s+\S+\s*\($} $line -> master] || [string match sg13g2_buf_* $master]} {
      continue
    }
    if {![dict exists $areas $master]} {
      set swaps [flop_masters]
      set name [expr {[dict exists $swaps $master] ? [dict get $swaps $master] : $master}]
      set cell [$db findMaster $name]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      dict set areas $master [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
    }
    set total [expr {$total + [dict get $areas $master]}]
  }
  close $channel
  return $total
}

proc srams_area {spec} {
  lassign $spec master count
  lassign [master_size $master] width height
  return [expr {$count * $width * $height}]
}

# best channel, rows and die of the top for a lane of the given size
proc top_outline {lane_width lane_height top_area} {
  lassign [site_size CoreSite] site_width row_height
  set needed [expr {$top_area * (1 + $::outline_repair_growth)}]
  set srams [srams_area $::outline_top_srams]
  set best ""
  set rows [expr {int(ceil((4 * $lane_height + 3 * $::outline_channel_min) / $row_height))}]
  while {1} {
    set core_height [expr {$rows * $row_height}]
    set channel [expr {floor(($core_height - 4 * $lane_height) / 3 / 0.42 + 1e-6) * 0.42}]
    if {$channel > $::outline_channel_max} {
      break
    }
    set die_height [expr {$core_height + 2 * $::outline_margin_y}]
    set die_width [expr {round($::outline_aspect * $die_height / 0.005) * 0.005}]
    set sites [expr {int(($die_width - 2 * $::outline_margin_x) / $site_width)}]
    set placeable [expr {$sites * $site_width * $core_height - $lane_width * $core_height - $srams}]
    if {$placeable > 0} {
      set miss [expr {abs($needed / $placeable - $::outline_utilization)}]
      if {$best eq "" || $miss < [dict get $best miss]} {
        set best [dict create miss $miss rows $rows channel $channel die_width $die_width \
          die_height $die_height sites $sites placeable $placeable]
      }
    }
    incr rows
  }
  return $best
}

proc chip_outline {lane_area top_area} {
  lassign [site_size CoreSite] site_width row_height
  set lane_needed [expr {$lane_area * (1 + $::outline_repair_growth) / $::outline_utilization + [srams_area $::outline_lane_srams]}]
  set best ""
  for {set rows 80} {$rows <= 200} {incr rows} {
    set core_height [expr {$rows * $row_height}]
    set sites [expr {int(ceil($lane_needed / $core_height / $site_width))}]
    set lane_width [expr {$sites * $site_width + 2 * $::outline_margin_x}]
    set lane_height [expr {$core_height + 2 * $::outline_margin_y}]
    set top [top_outline $lane_width $lane_height $top_area]
    if {$top eq ""} {
      continue
    }
    set score [expr {[dict get $top miss] > 0.005 ? [dict get $top miss] :
                     abs([dict get $top channel] - $::outline_channel_preferred) / 1000.0}]
    if {$best eq "" || $score < [dict get $best score]} {
      set best [dict merge $top [dict create score $score lane_rows $rows lane_sites $sites \
        lane_width $lane_width lane_height $lane_height]]
    }
  }
  if {$best eq ""} {
    error "no lane height gives the top a channel from $::outline_channel_min to $::outline_channel_max um"
  }
  puts [format "outline: lane %.2f x %.2f um (%d rows, %d sites), channel %.2f um, top %.2f x %.2f um, top %.1f%% before repair" \
    [dict get $best lane_width] [dict get $best lane_height] [dict get $best lane_rows] [dict get $best lane_sites] \
    [dict get $best channel] [dict get $best die_width] [dict get $best die_height] \
    [expr {100.0 * $top_area / [dict get $best placeable]}]]
  return $best
}
