# Holds a placed level and the flow's settings to the floorplan and scan
# targets of the specification. Every miss is printed, and any miss fails.
set utilization_as_library 1
source scripts/utilization.tcl
source flow/lib/scan.tcl

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
set layout $::env(PNR_DIR)/$stage.odb
if {![file exists $layout]} {
  set layout $::env(PNR_DIR)/$stage.def
}
read_layout $level $layout
source flow/lib/design.tcl
source flow/lib/floorplan.tcl
source flow/lib/spares.tcl
source flow/$level/setup.tcl

set targets {
  shc_lane {top_layer Metal5 supply_layer TopMetal1 sram_orientation R0 sram_pins south}
  shc      {top_layer TopMetal1 supply_layer TopMetal2 sram_orientation R90 sram_pins east
            lane_orientation R0 aspect 1.5 channel_min 10.0 channel_max 30.0}
}
set target [dict get $targets $level]
set block [ord::get_db_block]
set misses 0

proc miss {text} {
  puts "check miss: $text"
  incr ::misses
}

proc pass {text} {
  puts "check pass: $text"
}

# signal wire segments above a routing level, read from the DEF's NETS
proc wires_above {def_file highest} {
  set channel [open $def_file]
  set in_nets 0
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    } elseif {$in_nets} {
      foreach {match name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
          incr count
        }
      }
    }
  }
  close $channel
  return $count
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# utilization
if {[report_utilization $level [stage_growth $stage]]} {
  pass "utilization"
} else {
  miss "utilization outside $utilization_target% +/- $utilization_margin points"
}

# macro orientation, pin side and keep-out
set macros {}
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend macros $inst
    } else {
      lappend lanes $inst
    }
  }
}
foreach sram $macros {
  set name [$sram getName]
  if {[$sram getOrient] ne [dict get $target sram_orientation]} {
    miss "$name stands in [$sram getOrient], not [dict get $target sram_orientation]"
  }
  lassign [box_microns [$sram getBBox]] x0 y0 x1 y1
  set wrong 0
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
    set side [dict get $target sram_pins]
    if {($side eq "south" && $py0 > $y0 + 1.0) || ($side eq "east" && $px1 < $x1 - 1.0)} {
      incr wrong
    }
  }
  if {$wrong > 0} {
    miss "$name has $wrong signal pins off its [dict get $target sram_pins] edge"
  }
}

set keep_outs {}
foreach sram $macros {
  lassign [box_microns [$sram getBBox]] x0 y0 x1 y1
  lappend keep_outs [list [$sram getName] [expr {$x0 - $sram_halo}] [expr {$y0 - $sram_halo}] \
    [expr {$x1 + $sram_halo}] [expr {$y1 + $sram_halo}]]
}
if {[llength $lanes] > 0} {
  lassign [box_microns [[lindex $lanes 0] getBBox]] sx0 sy0 sx1 sy1
  foreach lane $lanes {
    lassign [box_microns [$lane getBBox]] x0 y0 x1 y1
    set sx0 [expr {min($sx0, $x0)}]
    set sy0 [expr {min($sy0, $y0)}]
    set sx1 [expr {max($sx1, $x1)}]
    set sy1 [expr {max($sy1, $y1)}]
  }
  lappend keep_outs [list "lane stack" $sx0 $sy0 [expr {$sx1 + $lane_halo}] $sy1]
}
foreach keep_out $keep_outs {
  lassign $keep_out name kx0 ky0 kx1 ky1
  set inside 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $kx1 - 0.001 && $kx0 < $x1 - 0.001 && $y0 < $ky1 - 0.001 && $ky0 < $y1 - 0.001} {
      incr inside
    }
  }
  if {$inside > 0} {
    miss "$inside cells inside the keep-out of $name"
  }
}
if {[llength $keep_outs] > 0} {
  pass "[llength $macros] srams and [llength $lanes] lanes checked for orientation and keep-outs"
}

# lane stack and outline
if {[llength $lanes] > 0} {
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $lanes]
  set core [$block getCoreArea]
  set previous ""
  foreach lane $lanes {
    if {[$lane getOrient] ne [dict get $target lane_orientation]} {
      miss "[$lane getName] stands in [$lane getOrient]"
    }
    if {abs([microns [expr {[[$lane getBBox] xMin] - [$core xMin]}]] - $west_strip) > 0.001} {
      miss "[$lane getName] does not stand at the west strip"
    }
    if {$previous ne ""} {
      set channel [microns [expr {[[$lane getBBox] yMin] - [[$previous getBBox] yMax]}]]
      if {$channel < [dict get $target channel_min] || $channel > [dict get $target channel_max]} {
        miss "channel of $channel um below [$lane getName]"
      }
    }
    set previous $lane
  }
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - [dict get $target aspect]) > 0.01} {
    miss [format "outline %.3f to 1, not 3:2" $aspect]
  }
  pass "lane stack and outline checked"
}

# pins by edge
set die [$block getDieArea]
proc port_side {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set die [[ord::get_db_block] getDieArea]
  set box [$port getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}
set sides 0
foreach {side groups} $pin_sides {
  foreach group $groups {
    foreach name [port_names $group] {
      incr sides
      if {[port_side $name] ne $side} {
        miss "port $name is on the [port_side $name] edge, not $side"
      }
    }
  }
}
pass "$sides ports checked for their edge"

# every signal pin as the pin table (release 1.1's pins) has it
if {[catch {check_pins_against_table flow/$level/pins.def} result]} {
  miss $result
} else {
  pass $result
}
foreach {lane patterns} $lane_pin_spans {
  set inst [$block findInst $lane]
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  foreach name [port_names $patterns] {
    lassign [box_microns [[$block findBTerm $name] getBBox]] px0 py0 px1 py1
    if {$py0 < $y0 || $py1 > $y1} {
      miss "port $name lies outside the span of $lane"
    }
  }
}

# routing layers
set top_layer [lindex [split $signal_layers -] 1]
if {$top_layer ne [dict get $target top_layer]} {
  miss "the flow routes up to $top_layer, not [dict get $target top_layer]"
}
set highest [layer_number [dict get $target top_layer]]
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$port getSigType] eq "POWER" || [$port getSigType] eq "GROUND"} {
        if {[$layer getName] ne [dict get $target supply_layer]} {
          miss "supply pin [$port getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $highest} {
        miss "pin [$port getName] on [$layer getName]"
      }
    }
  }
}
set wired [wires_above [file rootname $layout].def $highest]
if {$wired > 0} {
  miss "$wired signal wire segments above [dict get $target top_layer]"
}
pass "routing layers up to [dict get $target top_layer], supply pins on [dict get $target supply_layer]"

# scan chains
# the port that drives a pin, through buffers, clock gates and the
# functional side of clock muxes
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[$net getBTermCount] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A0 A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set next [$inst findITerm $pin]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# repair puts buffers and hold delay cells into chains
proc repeater {inst} {
  return [matches_any {sg13g2_buf_* sg13g2_dlygate*} [[$inst getMaster] getName]]
}

# The next chain elements on a net, each a flop, a lockup latch or a scan
# output port (kind cell or port), with the parity of the inverters on the
# way. Repair may drive
# a scan input or output through buffers, delay cells or a pair of inverters.
proc next_in_chain {net {inverted 0} {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 16} {
    return $found
  }
  foreach port [$net getBTerms] {
    if {[$port getName] in $::scan_outs} {
      lappend found [list port $port $inverted]
    }
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
      lappend found [list cell $inst $inverted]
    } elseif {[repeater $inst]} {
      lappend found {*}[next_in_chain [[$inst findITerm X] getNet] $inverted [expr {$depth + 1}]]
    } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      lappend found {*}[next_in_chain [[$inst findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]]
    }
  }
  return $found
}

# spare flops stay out of scan, since they are held in reset
set flops {}
foreach flop [scan_flops] {
  if {[spare_group_of $flop] eq ""} {
    lappend flops $flop
  }
}
set loose 0
foreach flop $flops {
  if {[clock_root [$flop findITerm SCE]] ne $scan_enable} {
    incr loose
  }
}
if {$loose > 0} {
  miss "$loose scan flops have SCE off $scan_enable"
}
set test_net [[$block findBTerm test_mode] getNet]
if {$test_net eq "NULL" || [llength [net_loads $test_net]] == 0} {
  miss "test_mode drives nothing"
}
pass "[llength $flops] scan flops on $scan_enable, test_mode connected"

set domain_of {}
foreach flop $flops {
  dict set domain_of $flop [clock_root [$flop findITerm CLK]]
}
set stitched 0
foreach flop $flops {
  if {[[$flop findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  pass "scan chains not stitched yet at $stage"
} else {
  set sync_firsts [first_sync_stages $flops $domain_of]
  set visited {}
  foreach scan_in $scan_ins scan_out $scan_outs clocks $scan_chain_clocks {
    set net [[$block findBTerm $scan_in] getNet]
    set position 0
    set length 0
    set last ""
    set latch ""
    set ended 0
    while {$net ne "NULL" && $length <= [llength $flops]} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        miss "chain from $scan_in forks or breaks after $length flops"
        break
      }
      lassign [lindex $next 0] kind inst inverted
      if {$inverted} {
        miss "chain from $scan_in is inverted ahead of [$inst getName]"
      }
      if {$kind eq "port"} {
        if {[$inst getName] ne $scan_out} {
          miss "chain from $scan_in ends at [$inst getName], not $scan_out"
        }
        set ended 1
        break
      }
      if {[string match scan_lockup_* [$inst getName]]} {
        set latch $inst
        set net [[$inst findITerm Q] getNet]
        continue
      }
      if {[dict exists $visited $inst]} {
        miss "[$inst getName] is in two chains"
        break
      }
      dict set visited $inst 1
      set domain [dict get $domain_of $inst]
      set index [lsearch -exact $clocks $domain]
      if {$index < $position} {
        miss "chain from $scan_in takes [$inst getName] on $domain, out of its clock order $clocks"
      } else {
        set position $index
      }
      if {$last ne "" && [dict get $domain_of $last] ne $domain} {
        if {$latch eq "" || [clock_root [$latch findITerm GATE_N]] ne [dict get $domain_of $last]} {
          miss "chain from $scan_in passes from [dict get $domain_of $last] to [dict get $domain_of $inst] without a lockup latch"
        }
      }
      set latch ""
      set last $inst
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    if {$ended} {
      if {$last ne "" && $last in $sync_firsts} {
        miss "chain from $scan_in ends on the first synchronizer stage [$last getName]"
      }
      if {[dict get $domain_of $last] ne [lindex $clocks end]} {
        miss "chain from $scan_in ends on [dict get $domain_of $last]"
      }
      puts "check chain $scan_in: $length flops"
    }
  }
  if {[dict size $visited] != [llength $flops]} {
    miss "[expr {[llength $flops] - [dict size $visited]}] scan flops are in no chain"
  }
  pass "[llength $scan_ins] scan chains traced over [dict size $visited] flops"
}

# spare cells, with the clocks of the flops around them traced in the netlist
proc flop_clock_root {flop} {
  return [clock_root [$flop findITerm CLK]]
}
set spare_flop_clock flop_clock_root

# A metal-only fix (SPARE_FIX, its fix table) moves some spare pins onto
# signals; those pins are listed as used and left out of the tie and open
# output items.
set used_spare_pins {}
if {[info exists ::env(SPARE_FIX)]} {
  source $::env(SPARE_FIX)
  foreach connection $fix_connections {
    lassign $connection inst_name pin net_name
    if {[dict exists $fix_spares $inst_name]} {
      dict set used_spare_pins $inst_name/$pin $net_name
    }
  }
}

proc spare_check {} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [spare_cells] {
    dict lappend groups [spare_group_of $inst] $inst
  }
  if {[dict size $groups] != $::spare_groups} {
    miss "[dict size $groups] spare groups, not $::spare_groups as planned"
  }

  # contents, ties, open outputs and clocks
  set planned {}
  foreach {function master count} $::spare_group_cells {
    dict incr planned $master $count
  }
  set centres {}
  set pin_clocks {}
  set faults 0
  dict for {group members} $groups {
    set held {}
    set sum_x 0.0
    set sum_y 0.0
    set cells 0
    foreach inst $members {
      set name [$inst getName]
      if {[is_spare_tie $inst]} {
        set loads 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [llength [net_loads [$iterm getNet]]]
          }
        }
        if {$loads > $::spare_tie_fanout} {
          miss "tie cell $name drives $loads inputs, above its fanout limit of $::spare_tie_fanout"
        }
        continue
      }
      dict incr held [[$inst getMaster] getName]
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
      set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
      incr cells
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $::used_spare_pins $name/$pin]} {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getName] ne [dict get $::used_spare_pins $name/$pin]} {
            miss "used spare pin $name/$pin is not on [dict get $::used_spare_pins $name/$pin]"
          }
          continue
        }
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            miss "output $name/$pin is not open"
          }
        } elseif {![$iterm isInputSignal]} {
          continue
        } elseif {$pin in $::spare_clock_pins} {
          set root [clock_root $iterm]
          if {$root ni $::spare_clocks} {
            miss "$name/$pin is not on one of $::spare_clocks"
          }
          dict set pin_clocks $inst $root
        } else {
          set driver [tie_driver $iterm]
          if {$driver eq "" || [spare_group_of [$driver getInst]] != $group} {
            miss "input $name/$pin is not tied to a tie cell of its group"
          }
        }
      }
      if {![$inst isFixed]} {
        miss "spare $name is not fixed"
      }
    }
    dict for {master count} $planned {
      set found [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
      if {$found != $count} {
        miss "spare group $group holds $found $master, not $count"
      }
    }
    if {$cells > 0} {
      dict set centres $group [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
    }
    # The first flop and the clock gate take the clock of most flops around
    # the group, and a second flop any clock with a flop within reach; the
    # reach grows by 30 um, since the group's centre is not its anchor.
    if {$cells > 0} {
      set centre_x [expr {$sum_x / $cells}]
      set centre_y [expr {$sum_y / $cells}]
      set first [lindex [spare_local_clocks $centre_x $centre_y] 0]
      set near {}
      foreach place $::spare_flop_places {
        lassign $place fx fy clock
        if {hypot($fx - $centre_x, $fy - $centre_y) <= $::spare_clock_reach + 30.0} {
          dict set near $clock 1
        }
      }
      foreach inst $members {
        if {![dict exists $pin_clocks $inst]} {
          continue
        }
        set clock [dict get $pin_clocks $inst]
        regexp {_g[0-9]+_(.+)_([0-9]+)$} [$inst getName] -> function index
        if {$function eq "flop" && $index > 0} {
          if {![dict exists $near $clock]} {
            miss "[$inst getName] is clocked by $clock, which clocks no flop within reach of its group"
          }
        } elseif {$clock ne $first} {
          miss "[$inst getName] is clocked by $clock, the flops around its group by $first"
        }
      }
    }
  }

  # keep-outs, halos and channels
  set forbidden [spare_forbidden_boxes]
  foreach inst [spare_cells] {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set inside {}
    foreach box $forbidden {
      lassign $box kind bx0 by0 bx1 by1
      if {$x0 < $bx1 - 0.001 && $bx0 < $x1 - 0.001 && $y0 < $by1 - 0.001 && $by0 < $y1 - 0.001} {
        lappend inside $kind
      }
    }
    if {[llength $inside] > 0} {
      miss "spare [$inst getName] lies in [join [lsort -unique $inside] {, }]"
    }
  }

  # spread: a group near the anchor of every grid square, found as the stage
  # finds them, and the farthest point of the standard-cell area from any
  # group
  set samples [spare_area_samples]
  set squares [spare_grid_squares [spare_area_samples [expr {$::spare_line_width / 2}]]]
  foreach square $squares {
    lassign $square label sx0 sy0 sx1 sy1 x y
    set nearest 1e12
    dict for {group centre} $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
    }
    if {$nearest > $::spare_reach} {
      miss [format "no spare group within %.0f um of grid square %s at (%.1f, %.1f)" $::spare_reach $label $x $y]
    }
  }
  set farthest 0.0
  foreach sample $samples {
    lassign $sample x y
    set nearest 1e12
    dict for {group centre} $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  puts [format "check spares: %d groups on %d grid squares, every point of the standard-cell area within %.0f um of a group" \
    [dict size $groups] [llength $squares] $farthest]
  if {[dict size $::used_spare_pins] > 0} {
    puts "check spares: [dict size $::used_spare_pins] pins of [llength [lsort -unique [lmap pin [dict keys $::used_spare_pins] {file dirname $pin}]]] spares used by the fix, each on its net"
  }
  pass "spare groups checked for count, contents, ties, open outputs, clock, keep-outs and spread"
}

if {[regexp {^([12]_|3_place_global)} $stage]} {
  pass "spare cells not placed yet at $stage"
} else {
  spare_check
}

if {$misses > 0} {
  error "$misses floorplan or scan misses"
}
puts "check: all floorplan and scan targets met"
