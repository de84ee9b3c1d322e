# Utilization by the specification's definition is the level's own standard
# cells (taps, buffers and clock tree in, fill and decap out) over its
# placeable area. A lane's placeable area is its core less its SRAMs, the
# top's is its core less the lane stack (lanes and the channels between
# them) and less its SRAMs.
set utilization_target 56.0
set utilization_margin 2.0
set spare_pattern {spare_g[0-9]*}

proc um2 {dbu2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($dbu2) / $dbu / $dbu}]
}

proc box_area {box} {
  return [um2 [expr {double([$box dx]) * [$box dy]}]]
}

proc read_layout {level file} {
  if {[file extension $file] eq ".odb"} {
    read_db $file
    return
  }
  source flow/lib/design.tcl
  source flow/$level/setup.tcl
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $file
}

proc level_utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set spares 0.0
  set spare_count 0
  set srams 0.0
  set stack {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {[string match RM_IHPSG13_* $name]} {
        set srams [expr {$srams + [box_area [$inst getBBox]]}]
      } else {
        set box [$inst getBBox]
        if {$stack eq ""} {
          set stack [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lassign $stack x0 y0 x1 y1
          set stack [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                          [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
      }
    } elseif {[$master isCore] && ![string match *fill* $name] && ![string match *decap* $name]} {
      set area [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]
      set cells [expr {$cells + $area}]
      if {[string match $::spare_pattern [$inst getName]]} {
        set spares [expr {$spares + $area}]
        incr spare_count
      }
    }
  }
  set core [box_area [$block getCoreArea]]
  set lanes 0.0
  if {$stack ne ""} {
    lassign $stack x0 y0 x1 y1
    set lanes [um2 [expr {double($x1 - $x0) * ($y1 - $y0)}]]
  }
  set placeable [expr {$core - $lanes - $srams}]
  return [list [expr {100.0 * $cells / $placeable}] $cells $placeable $core $lanes $srams $spares $spare_count]
}

# Before repair and the clock tree, the figure is projected with the share
# that the flow's outline allows them, and both figures are printed. Spare
# cells get no repair, so they are left out of that share, and the figure
# without them is printed too.
proc report_utilization {level {growth 0.0}} {
  lassign [level_utilization] percent cells placeable core lanes srams spares spare_count
  set projected [expr {100.0 * (($cells - $spares) * (1 + $growth) + $spares) / $placeable}]
  set verdict [expr {abs($projected - $::utilization_target) <= $::utilization_margin ? "pass" : "FAIL"}]
  set note ""
  if {$growth > 0} {
    set note [format " (%.1f%% placed, %.1f%% more for repair and the tree)" $percent [expr {100 * $growth}]]
  }
  puts [format "utilization %-9s %5.1f%%  %s%s  cells %.0f um2, placeable %.0f um2 (core %.0f, lane stack %.0f, srams %.0f)" \
    $level $projected $verdict $note $cells $placeable $core $lanes $srams]
  puts [format "utilization %-9s %5.1f%% without its %d spare cells (%.0f um2, %.2f%% of the cells)" \
    $level [expr {100.0 * ($cells - $spares) / $placeable * (1 + $growth)}] $spare_count $spares \
    [expr {100.0 * $spares / $cells}]]
  return [expr {$verdict eq "pass"}]
}

# Before repair the figure is projected with the growth that repair, the
# trees and the merged tie cells gave each level's functional cells from the
# spare stage to the routed release layout P13. The outline keeps the 13% of
# its own calculation.
set utilization_repair_growth {shc_lane 0.117 shc 0.126}

proc stage_growth {stage} {
  if {[regexp {^[123]_} $stage]} {
    return [dict get $::utilization_repair_growth $::level]
  }
  return 0.0
}

if {![info exists utilization_as_library]} {
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
  set level $::env(LEVEL)
  read_layout $level $::env(PNR_DIR)/$stage.def
  if {![report_utilization $level [stage_growth $stage]]} {
    error "utilization outside $utilization_target% +/- $utilization_margin points"
  }
}
