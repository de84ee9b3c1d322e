proc spare_name {group function index} {
  return [format "%s_g%02d_%s_%d" $::spare_prefix $group $function $index]
}

proc spare_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix\_g* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# group number of a spare, from its name
proc spare_group_of {inst} {
  if {![regexp "^$::spare_prefix\_g(\[0-9\]+)_" [$inst getName] -> group]} {
    return ""
  }
  return [scan $group %d]
}

proc is_spare_tie {inst} {
  return [expr {[[$inst getMaster] getName] eq $::spare_tie}]
}

# Places where no spare may stand, each {kind x0 y0 x1 y1}: the placement
# blockages, which hold the keep-outs and the lane stack with its channels,
# every macro with its halo, the registers of each Gray bus with a clearance,
# and the channels between macros stacked one above the other.
proc spare_forbidden_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    lappend boxes [list blockage {*}[box_microns [$blockage getBBox]]]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      set halo $::spare_macro_halo
      lappend boxes [list "halo of [$inst getName]" [expr {$x0 - $halo}] [expr {$y0 - $halo}] \
        [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
      lappend macros [list [$inst getName] $x0 $y0 $x1 $y1]
    }
  }
  foreach cluster [gray_register_boxes] {
    lassign $cluster kind x0 y0 x1 y1
    set clearance $::spare_gray_clearance
    lappend boxes [list $kind [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
      [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  }
  foreach low $macros {
    foreach high $macros {
      lassign $low low_name lx0 ly0 lx1 ly1
      lassign $high high_name hx0 hy0 hx1 hy1
      set gap [expr {$hy0 - $ly1}]
      if {$gap > 0 && $gap <= $::spare_channel_max && min($lx1, $hx1) > max($lx0, $hx0)} {
        lappend boxes [list "channel between $low_name and $high_name" \
          [expr {max($lx0, $hx0)}] $ly1 [expr {min($lx1, $hx1)}] $hy0]
      }
    }
  }
  return $boxes
}

# The registers that launch or first synchronize each Gray bus, found from
# the bus's ports in the lane and from the lanes' pins at the top, through
# any port and repair buffers. A spare legalized among them would push them
# apart and widen the bus's skew.
proc gray_register_boxes {} {
  set block [ord::get_db_block]
  set buses {}
  foreach bterm [$block getBTerms] {
    foreach bus $::spare_gray_buses {
      if {[string match "$bus\\\[*" [$bterm getName]]} {
        dict lappend buses "Gray registers of $bus" $bterm
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      foreach bus $::spare_gray_buses {
        if {[string match "$bus\\\[*" [[$iterm getMTerm] getName]]} {
          dict lappend buses "Gray registers of [$inst getName]/$bus" $iterm
        }
      }
    }
  }
  set boxes {}
  dict for {kind terms} $buses {
    set registers [registers_behind_buffers $terms]
    if {[llength $registers] == 0} {
      error "no register found at the Gray bus of $kind"
    }
    set xs {}
    set ys {}
    foreach register $registers {
      lassign [box_microns [$register getBBox]] x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
    lappend boxes [list $kind [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  return $boxes
}

# registers whose D or Q reaches one of the terms, directly or through up to
# four buffers, inverters or delay cells
proc registers_behind_buffers {terms} {
  set registers {}
  set nets {}
  foreach term $terms {
    set net [$term getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set seen {}
  for {set depth 0} {$depth <= 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {![$master isCore]} {
          continue
        }
        if {[$master findMTerm CLK] ne "NULL"} {
          if {$pin eq "D" || $pin eq "Q"} {
            lappend registers $inst
          }
        } elseif {[matches_any {*_buf_* *_inv_* *dlygate*} [$master getName]]} {
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && ![$other_net isSpecial] && $other_net ne $net} {
              lappend next $other_net
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $registers]
}

# The clocks that spares near a point join, most flops first: each clock
# with at least four flops within the clock reach of the point, or else the
# clock of the nearest flop. A group's first flop and its clock gate take the
# first clock and its second flop the second, where there is one, so that a
# group beside a strip of another clock's logic serves that clock too.
set spare_flop_clock flop_clock
proc spare_local_clocks {x y} {
  if {![info exists ::spare_flop_places]} {
    set ::spare_flop_places {}
    foreach flop [scan_flops] {
      if {[spare_group_of $flop] ne ""} {
        continue
      }
      set clock [$::spare_flop_clock $flop]
      if {$clock in $::spare_clocks} {
        lassign [box_microns [$flop getBBox]] x0 y0 x1 y1
        lappend ::spare_flop_places [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $clock]
      }
    }
  }
  set counts {}
  set nearest ""
  set nearest_distance 1e12
  foreach place $::spare_flop_places {
    lassign $place fx fy clock
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$distance <= $::spare_clock_reach} {
      dict incr counts $clock
    }
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $clock
    }
  }
  set clocks {}
  foreach {clock count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    if {$count >= 4} {
      lappend clocks $clock
    }
  }
  if {[llength $clocks] == 0} {
    set clocks [list $nearest]
  }
  return $clocks
}

# the clock of a spare's clock pin, by its function and index in the group
proc spare_pin_clock {clocks function index} {
  if {$function eq "flop"} {
    return [lindex $clocks [expr {min($index, [llength $clocks] - 1)}]]
  }
  return [lindex $clocks 0]
}

# Free stretches of row at height y, less the forbidden boxes, and without
# stretches narrower than the least width, such as the top's strip for the
# lane clock muxes.
proc spare_runs_at {y forbidden} {
  set runs {}
  foreach row [[ord::get_db_block] getRows] {
    lassign [box_microns [$row getBBox]] x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1} {
      lappend runs [list $x0 $x1]
    }
  }
  foreach box $forbidden {
    lassign $box kind bx0 by0 bx1 by1
    if {$y < $by0 || $y >= $by1} {
      continue
    }
    set cut {}
    foreach run $runs {
      lassign $run x0 x1
      if {$bx1 <= $x0 || $bx0 >= $x1} {
        lappend cut $run
        continue
      }
      if {$bx0 > $x0} {
        lappend cut [list $x0 $bx0]
      }
      if {$bx1 < $x1} {
        lappend cut [list $bx1 $x1]
      }
    }
    set runs $cut
  }
  set wide {}
  foreach run [lsort -real -index 0 $runs] {
    lassign $run x0 x1
    if {[llength $wide] > 0 && abs([lindex $wide end 1] - $x0) < 0.01} {
      lset wide end 1 $x1
    } else {
      lappend wide $run
    }
  }
  set kept {}
  foreach run $wide {
    if {[lindex $run 1] - [lindex $run 0] >= $::spare_min_width} {
      lappend kept $run
    }
  }
  return $kept
}

# The standard-cell area as sample points, one for each square of the
# sample step whose centre lies on a free stretch of row. For anchors the
# forbidden boxes grow by a margin, so that a whole group clears them.
proc spare_area_samples {{margin 0.0}} {
  set step $::spare_sample_step
  set forbidden {}
  foreach box [spare_forbidden_boxes] {
    lassign $box kind x0 y0 x1 y1
    lappend forbidden [list $kind [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  lassign [box_microns [[ord::get_db_block] getCoreArea]] cx0 cy0 cx1 cy1
  set samples {}
  for {set y [expr {$cy0 + $step / 2}]} {$y < $cy1} {set y [expr {$y + $step}]} {
    foreach run [spare_runs_at $y $forbidden] {
      lassign $run x0 x1
      set x [expr {$cx0 + (floor(($x0 - $cx0) / $step) + 0.5) * $step}]
      for {} {$x < $x1} {set x [expr {$x + $step}]} {
        if {$x >= $x0} {
          lappend samples [list $x $y]
        }
      }
    }
  }
  return $samples
}

# Grid of squares of about the pitch over the bounding box of the
# standard-cell area. A square counts where its share of that area is at
# least the least share, and its anchor is the sample nearest its centre.
# Each square is {label x0 y0 x1 y1 anchor_x anchor_y}.
proc spare_grid_squares {samples} {
  set xs [lmap sample $samples {lindex $sample 0}]
  set ys [lmap sample $samples {lindex $sample 1}]
  set half [expr {$::spare_sample_step / 2}]
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $half}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $half}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $half}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $half}]
  set columns [expr {max(1, round(($x1 - $x0) / $::spare_pitch))}]
  set rows [expr {max(1, round(($y1 - $y0) / $::spare_pitch))}]
  set width [expr {($x1 - $x0) / $columns}]
  set height [expr {($y1 - $y0) / $rows}]
  set squares {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set sx0 [expr {$x0 + $column * $width}]
      set sy0 [expr {$y0 + $row * $height}]
      set sx1 [expr {$sx0 + $width}]
      set sy1 [expr {$sy0 + $height}]
      set centre_x [expr {($sx0 + $sx1) / 2}]
      set centre_y [expr {($sy0 + $sy1) / 2}]
      set count 0
      set anchor ""
      set nearest 1e12
      foreach sample $samples {
        lassign $sample x y
        if {$x < $sx0 || $x >= $sx1 || $y < $sy0 || $y >= $sy1} {
          continue
        }
        incr count
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set anchor $sample
        }
      }
      set share [expr {$count * $::spare_sample_step * $::spare_sample_step / ($width * $height)}]
      if {$share >= $::spare_min_share} {
        lappend squares [list r${row}c$column $sx0 $sy0 $sx1 $sy1 {*}$anchor]
      }
    }
  }
  return $squares
}

# Anchors over a unit's placed cells: the cells in order along the unit's
# longer side, cut into equal parts, each anchored at its median cell.
proc spare_unit_anchors {unit_of unit count} {
  set cells {}
  dict for {inst name} $unit_of {
    if {$name eq $unit} {
      lassign [$inst getLocation] x y
      lappend cells [list [microns $x] [microns $y]]
    }
  }
  if {[llength $cells] == 0} {
    error "no cell of unit $unit"
  }
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set cells [lsort -real -index $axis $cells]
  set anchors {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * [llength $cells] / $count}]
    set last [expr {($part + 1) * [llength $cells] / $count - 1}]
    set members [lrange $cells $first $last]
    set middle [expr {[llength $members] / 2}]
    set x [lindex [lsort -real [lmap cell $members {lindex $cell 0}]] $middle]
    set y [lindex [lsort -real [lmap cell $members {lindex $cell 1}]] $middle]
    lappend anchors [list $unit $x $y]
  }
  return $anchors
}

# the net that clocks most flops of a clock outside its clock gates
proc main_clock_net {clock} {
  set counts {}
  foreach flop [scan_flops] {
    if {[flop_clock $flop] ne $clock} {
      continue
    }
    set net [[$flop findITerm CLK] getNet]
    set driver [driver_inst $net]
    if {$driver ne "" && [string match *lgcp* [[$driver getMaster] getName]]} {
      continue
    }
    dict incr counts $net
  }
  if {[dict size $counts] == 0} {
    error "no flop on $clock"
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# One group of spares around an anchor, in short lines of cells that the
# legalizer then spreads onto sites. Clock pins join the clock net, every
# other input a tie cell of the group, each tie cell taking at most its
# fanout limit, and outputs stay open.
proc add_spare_group {group anchor_x anchor_y clock_nets clocks} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set members {}
  set clock_of {}
  foreach {function master count} $::spare_group_cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $group $function $index]]
      lappend members $inst
      dict set clock_of $inst [spare_pin_clock $clocks $function $index]
    }
  }

  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] in $::spare_clock_pins} {
        $iterm connect [dict get $clock_nets [dict get $clock_of $inst]]
      } else {
        lappend inputs $iterm
      }
    }
  }
  set tie_master [$db findMaster $::spare_tie]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }
  for {set first 0; set index 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout; incr index} {
    set tie [odb::dbInst_create $block $tie_master [spare_name $group tie_lo $index]]
    set net [odb::dbNet_create $block [spare_name $group tie_net $index]]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend members $tie
  }

  set line_width $::spare_line_width
  lassign [site_size CoreSite] site_width row_height
  set x 0.0
  set line 0
  foreach inst $members {
    set width [microns [[$inst getMaster] getWidth]]
    if {$x > 0 && $x + $width > $line_width} {
      set x 0.0
      incr line
    }
    $inst setLocation [to_dbu [expr {$anchor_x - $line_width / 2 + $x}]] \
      [to_dbu [expr {$anchor_y + ($line - 1) * $row_height}]]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
  return $members
}

proc spare_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# the iterm of the tie cell that drives an input, or ""
proc tie_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_spare_tie [$driver getInst]]} {
    return ""
  }
  return $driver
}

# Every spare with its group, master, place and inputs, then the totals
# against the level's own standard cells.
proc report_spares {file labels} {
  set lines {}
  lappend lines [format "%-28s %5s %-12s %-22s %10s %10s  %s" cell group anchor master x_um y_um inputs]
  set spares [lsort -command compare_names [spare_cells]]
  foreach inst $spares {
    set group [spare_group_of $inst]
    lassign [$inst getLocation] x y
    set ties {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set driver [tie_driver $iterm]
      if {$driver ne ""} {
        lappend ties "$pin=[[$driver getInst] getName]"
      } elseif {[$iterm getNet] ne "NULL"} {
        lappend ties "$pin=[[$iterm getNet] getName]"
      } else {
        lappend ties "$pin=open"
      }
    }
    lappend lines [format "%-28s %5d %-12s %-22s %10.2f %10.2f  %s" [$inst getName] $group \
      [dict get $labels $group] [[$inst getMaster] getName] [microns $x] [microns $y] [join $ties " "]]
  }
  set summary [spare_summary]
  lappend lines "" $summary
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts $summary
}

# function cells and spares apart, fill and decap left out
proc spare_summary {} {
  set function {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![matches_any {*fill* *decap*} [$master getName]] && [spare_group_of $inst] eq ""} {
      lappend function $inst
    }
  }
  set spares [spare_cells]
  set groups [lsort -unique [lmap inst $spares {spare_group_of $inst}]]
  set area [spare_area $spares]
  set function_area [spare_area $function]
  return [format "cells %s: %d function cells %.0f um2, %d spare cells in %d groups %.0f um2 (%.2f%% of the standard-cell area)" \
    $::design [llength $function] $function_area [llength $spares] [llength $groups] $area \
    [expr {100.0 * $area / ($area + $function_area)}]]
}
