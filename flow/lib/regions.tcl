proc std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isCore]} {
      lappend cells $inst
    }
  }
  return $cells
}

# area of a cell as placed, so a flop counts as its scan flop
proc cell_area {inst} {
  set master [$inst getMaster]
  set swaps [flop_masters]
  if {[dict exists $swaps [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $swaps [$master getName]]]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Give each standard cell the unit of the first instance on its path that
# matches. Cells that synthesis left without a path take the unit that most
# of their small nets lead to.
proc units_of_cells {unit_patterns} {
  set unit_of {}
  set loose {}
  foreach inst [std_cells] {
    set found ""
    foreach part [lrange [split [$inst getName] ./] 0 end-1] {
      foreach {unit patterns} $unit_patterns {
        foreach pattern $patterns {
          if {[string match $pattern $part]} {
            set found $unit
            break
          }
        }
        if {$found ne ""} {
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      lappend loose $inst
    } else {
      dict set unit_of $inst $found
    }
  }

  for {set round 0} {$round < 8 && [llength $loose] > 0} {incr round} {
    set still {}
    set settled {}
    foreach inst $loose {
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $unit_of $neighbour]} {
            dict incr votes [dict get $unit_of $neighbour]
          }
        }
      }
      if {[dict size $votes] == 0} {
        lappend still $inst
      } else {
        set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        lappend settled $inst $best
      }
    }
    dict for {inst unit} $settled {
      dict set unit_of $inst $unit
    }
    set loose $still
  }
  return $unit_of
}

proc unit_areas {unit_of} {
  set areas {}
  dict for {inst unit} $unit_of {
    if {![dict exists $areas $unit]} {
      dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + [cell_area $inst]}]
  }
  return $areas
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Regions hold their members during global placement only, because the
# placer closes a region to every other cell. Together they cover the core,
# and release_regions frees the cells for repair, legalizing and the tree.
proc make_region {name boxes members} {
  set block [ord::get_db_block]
  if {[llength $members] == 0} {
    error "region $name has no members"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
      continue
    }
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  set cells 0.0
  foreach inst $members {
    $group addInst $inst
    set cells [expr {$cells + [cell_area $inst]}]
  }
  puts [format "region %-16s %6d cells %10.0f um2 of %10.0f um2 (%.0f%%)" \
    $name [llength $members] $cells $area [expr {100.0 * $cells / $area}]]
}

proc release_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# registers whose D or Q net reaches one of the given pins or ports
proc registers_at {iterms_or_bterms} {
  set registers {}
  foreach term $iterms_or_bterms {
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {($pin eq "D" || $pin eq "Q") && [$master isCore] && [$master findMTerm CLK] ne "NULL"} {
        lappend registers $inst
      }
    }
  }
  return [lsort -unique $registers]
}
