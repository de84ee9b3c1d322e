# repeaters that repair may put into a chain
proc chain_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# The next chain elements on a net, each {flop INST} or {port NAME}, through
# repeaters and inverters.
proc chain_next {net scan_outs {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 16} {
    return $found
  }
  foreach port [$net getBTerms] {
    if {[$port getName] in $scan_outs} {
      lappend found [list port [$port getName]]
    }
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[chain_repeater $inst]} {
      lappend found {*}[chain_next [[$inst findITerm X] getNet] $scan_outs [expr {$depth + 1}]]
    } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      lappend found {*}[chain_next [[$inst findITerm Y] getNet] $scan_outs [expr {$depth + 1}]]
    }
  }
  return $found
}

# Flops of each stitched chain in shift order, as {scan_in flops scan_out}.
proc scan_chain_order {scan_ins scan_outs} {
  set block [ord::get_db_block]
  set chains {}
  foreach scan_in $scan_ins {
    set net [[$block findBTerm $scan_in] getNet]
    set flops {}
    set out ""
    while {$out eq ""} {
      set next [chain_next $net $scan_outs]
      if {[llength $next] != 1} {
        error "chain from $scan_in forks or breaks after [llength $flops] flops"
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        set out $item
      } else {
        lappend flops [$item getName]
        set net [[$item findITerm Q] getNet]
      }
    }
    lappend chains [list $scan_in $flops $out]
  }
  return $chains
}

proc write_chains {file chains} {
  set channel [open $file w]
  foreach chain $chains {
    puts $channel $chain
  }
  close $channel
}

proc read_chains {file} {
  set channel [open $file]
  set chains {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend chains $line
    }
  }
  close $channel
  return $chains
}

# Swap a flop for its scan flop in place, keeping name, nets, place and
# status, and return the new instance.
proc swap_to_scan {inst enable_net} {
  set block [ord::get_db_block]
  set swaps [flop_masters]
  set master [[$inst getMaster] getName]
  if {![dict exists $swaps $master]} {
    error "[$inst getName] ($master) has no scan flop"
  }
  set name [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $swaps $master]] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $enable_net
  $flop setOrient $orient
  $flop setOrigin {*}$origin
  $flop setPlacementStatus $status
  return $flop
}

# Rebuild given chains on a fresh netlist: each listed flop becomes a scan
# flop on the enable port, takes its scan data from the one before, and
# each scan output is driven by a buffer from the end of its chain, as the
# stitch of the layout left them.
proc restore_scan_chains {chains enable_port} {
  set block [ord::get_db_block]
  set enable_net [port_net $enable_port]
  set count 0
  set index 0
  foreach chain $chains {
    lassign $chain scan_in flops scan_out
    set scan_net [port_net $scan_in]
    foreach name $flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "chain flop $name is not in the netlist"
      }
      set flop [swap_to_scan $inst $enable_net]
      [$flop findITerm SCD] connect $scan_net
      set scan_net [[$flop findITerm Q] getNet]
      incr count
    }
    set out_net [free_port $scan_out]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer_$index]
    [$buffer findITerm A] connect $scan_net
    [$buffer findITerm X] connect $out_net
    incr index
  }
  puts "scan: [llength $chains] chains of $count flops restored"
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# order cells by nearest neighbour from a start point
proc nearest_path {insts start} {
  set left $insts
  set ordered {}
  set here $start
  while {[llength $left] > 0} {
    set best ""
    set best_distance 0
    foreach inst $left {
      set gap [distance $here [inst_center $inst]]
      if {$best eq "" || $gap < $best_distance} {
        set best $inst
        set best_distance $gap
      }
    }
    lappend ordered $best
    set left [lsearch -all -inline -exact -not $left $best]
    set here [inst_center $best]
  }
  return $ordered
}

# The new scan flops are shared among the chains of their clock so that
# those stay near equal, ordered by place, and each share is put into its
# chain behind the nearest flop whose Q drives the next flop's SCD directly,
# so that no repeater of the old chain is left without a load. A first
# synchronizer stage is never split from its second.
proc splice_scan_flops {flops chains chain_indices} {
  set block [ord::get_db_block]
  set lengths {}
  set total [llength $flops]
  foreach index $chain_indices {
    dict set lengths $index [llength [lindex [lindex $chains $index] 1]]
    incr total [dict get $lengths $index]
  }
  set target [expr {int(ceil(double($total) / [llength $chain_indices]))}]

  set domain_of {}
  foreach chain $chains {
    foreach name [lindex $chain 1] {
      set inst [$block findInst $name]
      dict set domain_of $inst [flop_clock $inst]
    }
  }
  set firsts [first_sync_stages [dict keys $domain_of] $domain_of]

  set core [$block getCoreArea]
  set ordered [nearest_path $flops [list [$core xMin] [$core yMin]]]
  set splices {}
  set start 0
  foreach index [lsort -command [list compare_length $lengths] $chain_indices] {
    set share [expr {max(0, $target - [dict get $lengths $index])}]
    set group [lrange $ordered $start [expr {$start + $share - 1}]]
    incr start $share
    if {[llength $group] == 0} {
      continue
    }
    set center [centroid $group]
    set best ""
    set best_distance 0
    foreach name [lindex [lindex $chains $index] 1] {
      set inst [$block findInst $name]
      set next [pin_loads [[$inst findITerm Q] getNet] SCD]
      if {[llength $next] != 1 || $inst in $firsts} {
        continue
      }
      set gap [distance $center [inst_center $inst]]
      if {$best eq "" || $gap < $best_distance} {
        set best [list $inst [lindex $next 0]]
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      error "chain [lindex [lindex $chains $index] 0] has no flop to splice behind"
    }
    lassign $best after next
    set group [nearest_path $group [inst_center $after]]
    set scan_net [[$after findITerm Q] getNet]
    foreach flop $group {
      [$flop findITerm SCD] connect $scan_net
      set scan_net [[$flop findITerm Q] getNet]
    }
    $next disconnect
    $next connect $scan_net
    lappend splices [list [lindex [lindex $chains $index] 0] [$after getName] [[$next getInst] getName] \
      [lmap flop $group {$flop getName}]]
  }
  if {$start < [llength $ordered]} {
    error "[expr {[llength $ordered] - $start}] new flops were left out of the chains"
  }
  return $splices
}

proc compare_length {lengths a b} {
  return [expr {[dict get $lengths $a] - [dict get $lengths $b]}]
}

# loads of a net by pin name
proc pin_loads {net pin} {
  set loads {}
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets that drive a given pin of the listed cells, with their load counts.
proc nets_driving {insts pin} {
  set counts {}
  foreach inst $insts {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      dict set counts $net [llength [net_loads $net]]
    }
  }
  return $counts
}

# The nearest net of a set that has room under the fanout limit, or ""
# beyond the reach given.
proc nearest_net_with_room {counts place limit reach} {
  set best ""
  set best_distance 0
  dict for {net count} $counts {
    if {$count >= $limit} {
      continue
    }
    set gap [distance $place [net_center $net]]
    if {$gap <= $reach && ($best eq "" || $gap < $best_distance)} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

proc net_center {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    lappend insts [$iterm getInst]
  }
  return [centroid $insts]
}

# cells of the block by name, with their masters
proc cell_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [[$inst getMaster] getName]
  }
  return $records
}

proc write_records {file records} {
  set channel [open $file w]
  dict for {name master} $records {
    puts $channel [list $name $master]
  }
  close $channel
}

proc read_records {file} {
  set channel [open $file]
  set records {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
      dict set records {*}$line
    }
  }
  close $channel
  return $records
}

# Lock every released cell that keeps its master, so that placement moves
# only new and resized cells. unlock_released gives the cells their own
# status back.
proc lock_released {released} {
  set ::locked_statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [dict get $released $name] eq [[$inst getMaster] getName]} {
      dict set ::locked_statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_released {} {
  dict for {inst status} $::locked_statuses {
    $inst setPlacementStatus $status
  }
  set ::locked_statuses {}
}

# the nets of the block with their pins, as INSTANCE/PIN names
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $places
}

# Remove the wires of every net whose pins changed or whose cells moved,
# so that the router takes these nets and no other. Returns their names.
proc unwire_changed_nets {pins_before places_before} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name place} [cell_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      dict set moved $name 1
    }
  }
  set changed {}
  dict for {name pins} [net_pins] {
    set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    if {!$touched} {
      foreach pin $pins {
        if {[dict exists $moved [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  return $changed
}

# One round of repair on the routed ECO: limits, setup and hold, with the
# released logic and clock tree kept as they are, new and resized cells
# placed around the locked released ones, and only the nets that changed
# routed again.
proc repair_eco_round {released drc_report} {
  set pins_before [net_pins]
  set places_before [cell_places]
  global_route -start_incremental
  repair_design
  repair_timing -setup -hold -hold_margin $::eco_hold_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  lock_released $released
  detailed_placement
  unlock_released
  check_placement
  global_connect
  set changed [unwire_changed_nets $pins_before $places_before]
  global_route -end_incremental
  detailed_route -output_drc $drc_report
  return $changed
}

# Diodes where the new wires break the antenna rules, and the nets that
# they join routed again; the count left is returned.
proc repair_eco_antennas {released drc_report} {
  set violations [check_antennas]
  if {$violations == 0} {
    return 0
  }
  set pins_before [net_pins]
  set places_before [cell_places]
  repair_antennas sg13g2_antennanp -ratio_margin $::antenna_margin
  lock_released $released
  detailed_placement
  unlock_released
  check_placement
  global_connect
  unwire_changed_nets $pins_before $places_before
  detailed_route -output_drc $drc_report
  return [check_antennas]
}

proc design_rule_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}
