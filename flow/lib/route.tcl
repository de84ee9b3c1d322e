# A block's abstract may carry no antenna values, and a net that crosses its
# edge can then break the rule in the GDS while the router's check passes.
# Every input of a block gets a diode beside it, and so does every gate that
# a block output drives.
proc protect_block_pins {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set gates [list $iterm]
      } else {
        set gates [net_loads $net]
      }
      foreach gate $gates {
        set name antenna_[incr count]
        set cell [odb::dbInst_create $block $diode $name]
        lassign [$gate getAvgXY] found x y
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
      }
    }
  }
  global_connect
  detailed_placement
  check_placement
  puts "antenna diodes at block pins: $count"
}

# Parasitics from the kit's extraction rules with sign-off's cut
# resistances, written once at nominal and once for each corner with its
# capacitance scaled by the SPEF's unit, and read for every corner loaded.
# The database must be saved before, since extraction drops the router's
# patches.
proc extract_stage_parasitics {name} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef [stage_path $name.spef]
  foreach corner {slow typ fast} {
    write_corner_spef [stage_path $name.spef] [stage_path ${name}_$corner.spef] [dict get $::corner_capacitance $corner]
  }
  read_stage_parasitics $name
}

proc write_corner_spef {nominal file scale} {
  set input [open $nominal]
  set output [open $file w]
  set found 0
  while {[gets $input line] >= 0} {
    if {!$found && [regexp {^\*C_UNIT (\S+) (\S+)$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$found} {
    error "$nominal has no C_UNIT line"
  }
}

proc read_stage_parasitics {name} {
  foreach corner $::timing_corners {
    read_spef -corner $corner [stage_path ${name}_$corner.spef]
  }
}

# One round of setup and hold repair on a routed design. The nets whose
# pins change are routed again from incremental global routes, and nothing
# is done where every end already meets its margin.
proc repair_routed_design {drc_report} {
  set setup [worst_slack_of max]
  set hold [worst_slack_of min]
  puts [format "routed slack before repair: setup %.3f ns, hold %.3f ns" $setup $hold]
  if {$setup >= 0.0 && $hold >= $::eco_hold_margin} {
    return
  }
  global_route -start_incremental
  repair_timing -setup -hold -hold_margin $::eco_hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report
}

# Area and power recovery on a routed design: the cells on paths with slack
# to spare are sized down while setup keeps the given margin, hold is
# repaired to its routed margin again, and the nets whose pins changed are
# routed again from incremental global routes.
proc recover_routed_area {setup_margin drc_report} {
  set before [standard_cell_area]
  global_route -start_incremental
  repair_timing -recover_power 100 -setup_margin $setup_margin
  repair_timing -setup -hold -setup_margin 0.0 -hold_margin $::eco_hold_margin
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report
  puts [format "area recovery: standard cells %.0f um2 before, %.0f um2 after; setup %.3f ns, hold %.3f ns by the routed wires kept" \
    $before [standard_cell_area] [worst_slack_of max] [worst_slack_of min]]
}

proc standard_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc worst_slack_of {delay} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
