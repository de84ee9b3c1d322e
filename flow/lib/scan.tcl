proc flop_masters {} {
  return {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Swap every flop for the scan flop of the same function. The new instance
# keeps the old name, place and nets, and its SCE pin joins the enable port.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $enable_port]
  set swaps [flop_masters]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $swaps $master]} {
      continue
    }
    set scan_master [$db findMaster [dict get $swaps $master]]
    set name [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable_net
    $flop setOrient $orient
    $flop setOrigin {*}$origin
    $flop setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    incr swapped
  }
  set tied 0
  foreach flop [scan_flops] {
    set sce [$flop findITerm SCE]
    if {[$sce getNet] ne $enable_net} {
      $sce disconnect
      $sce connect $enable_net
      incr tied
    }
  }
  global_connect
  puts "scan: $swapped flops swapped, $tied scan flops joined to $enable_port"
  if {$swapped + $tied == 0} {
    error "no flop to swap"
  }
}

proc flop_clock {flop} {
  set clocks {}
  set pin [string map {[ \\[ ] \\]} [$flop getName]]/CLK
  foreach clock [get_property [get_pins $pin] clocks] {
    lappend clocks [get_name $clock]
  }
  return [join [lsort $clocks] +]
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# A first synchronizer stage takes its D from ports or from flops of another
# clock, through at most three gates, and its Q feeds only the D of the
# second stage. Scan connections are left out, so that stitched chains read
# the same. The pairs map each first stage to its second.
proc sync_stage_pairs {flops domain_of} {
  set pairs {}
  foreach flop $flops {
    set domain [dict get $domain_of $flop]
    set q_net [[$flop findITerm Q] getNet]
    set d_net [[$flop findITerm D] getNet]
    if {$q_net eq "NULL" || $d_net eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [net_loads $q_net] {
      if {[[$load getMTerm] getName] ne "SCD" && ![string match scan_* [[$load getInst] getName]]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set second [[lindex $loads 0] getInst]
    if {![dict exists $domain_of $second] || [dict get $domain_of $second] ne $domain} {
      continue
    }
    if {[foreign_source $d_net $domain $domain_of 3]} {
      dict set pairs $flop $second
    }
  }
  return $pairs
}

proc first_sync_stages {flops domain_of} {
  return [dict keys [sync_stage_pairs $flops $domain_of]]
}

proc foreign_source {net domain domain_of depth} {
  if {[$net getBTermCount] > 0} {
    return 1
  }
  set source [driver_inst $net]
  if {$source eq ""} {
    return 0
  }
  if {[dict exists $domain_of $source]} {
    return [expr {[dict get $domain_of $source] ne $domain}]
  }
  if {$depth == 0 || [[$source getMaster] findMTerm CLK] ne "NULL"} {
    return 0
  }
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
      if {$input eq "NULL" || ![foreign_source $input $domain $domain_of [expr {$depth - 1}]]} {
        return 0
      }
    }
  }
  return 1
}

proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Take an output port off the net that ties it low, remove the tie cells
# left without loads, and give the port a net of its own under its name.
# Synthesis joins every constant 0 of the level to one net that takes a scan
# output's name, and that net keeps its other loads (the SRAM BIST inputs
# among them), so it is renamed first. Left under the port's name, it would
# read as the port's net in Verilog and in the sign-off views, where its tie
# cell and the chain would drive the port together.
proc free_port {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  $port disconnect
  set named [$block findNet $name]
  if {$named ne "NULL"} {
    set base [regsub -all {\W} $name _]tie
    set rename $base
    for {set count 1} {[$block findNet $rename] ne "NULL"} {incr count} {
      set rename ${base}_$count
    }
    $named rename $rename
  }
  while {$net ne "NULL" && [$net getBTermCount] == 0 && [llength [net_loads $net]] == 0} {
    set driver [driver_inst $net]
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver ne "" && [input_count $driver] <= 1} {
      set input [$driver getFirstInput]
      if {$input ne "NULL"} {
        set net [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
  }
  set net [odb::dbNet_create $block $name]
  $port connect $net
  return $net
}

proc input_count {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc new_cell {master name near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrigin {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Put each first synchronizer stage right ahead of its second stage, so that
# its output feeds nothing but that flop, scan path included.
proc keep_sync_pairs {sequence pairs} {
  set first_of {}
  dict for {first second} $pairs {
    dict set first_of $second $first
  }
  set ordered {}
  foreach flop $sequence {
    if {[dict exists $pairs $flop]} {
      continue
    }
    if {[dict exists $first_of $flop]} {
      lappend ordered [dict get $first_of $flop]
    }
    lappend ordered $flop
  }
  if {[llength $ordered] != [llength $sequence]} {
    error "[expr {[llength $sequence] - [llength $ordered]}] first synchronizer stages have their second stage on another clock"
  }
  return $ordered
}

# Stitch the scan flops by place into chains. Each chain names the clocks it
# takes, in order, and the flops of a clock are shared in serpentine bands
# among the chains that name it, in near equal parts. A lockup latch, open
# while the launching clock is low, is put where a chain passes to the next
# clock. A first synchronizer stage is always followed by its own second
# stage, so no chain ends on one, and its output never reaches a port or the
# next level unsynchronized.
proc stitch_scan_chains {scan_ins scan_outs chain_clocks lockup_master} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set domain_of {}
  foreach flop $flops {
    dict set domain_of $flop [flop_clock $flop]
  }
  set chain_count [llength $scan_ins]
  if {[llength $chain_clocks] != $chain_count || [llength $scan_outs] != $chain_count} {
    error "[llength $scan_ins] scan inputs, [llength $scan_outs] scan outputs and [llength $chain_clocks] chains"
  }
  set chains_of {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach clock [lindex $chain_clocks $chain] {
      dict lappend chains_of $clock $chain
    }
  }
  set domains [lsort -unique [dict values $domain_of]]
  foreach domain $domains {
    if {$domain eq ""} {
      error "[llength [dict keys [dict filter $domain_of value {}]]] scan flops have no clock"
    }
    if {![dict exists $chains_of $domain]} {
      error "scan flops on $domain, which no chain takes"
    }
  }
  set pairs [sync_stage_pairs $flops $domain_of]

  # share each clock's flops among its chains, never between the two stages
  # of a synchronizer
  set core [$block getCoreArea]
  set band [expr {max(1, [$core dy] / (4 * $chain_count))}]
  set shares {}
  foreach domain $domains {
    set sequence [keep_sync_pairs [serpentine [dict keys [dict filter $domain_of value $domain]] $band] $pairs]
    set total [llength $sequence]
    set owners [dict get $chains_of $domain]
    set start 0
    for {set part 1} {$part <= [llength $owners]} {incr part} {
      set end [expr {max($start, $part * $total / [llength $owners])}]
      if {$end > $start && $end < $total && [dict exists $pairs [lindex $sequence [expr {$end - 1}]]]} {
        incr end
      }
      dict set shares [lindex $owners [expr {$part - 1}]] $domain [lrange $sequence $start [expr {$end - 1}]]
      set start $end
    }
  }

  set lockups 0
  set open_outputs 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members {}
    foreach clock [lindex $chain_clocks $chain] {
      if {[dict exists $shares $chain $clock]} {
        lappend members {*}[dict get $shares $chain $clock]
      }
    }
    if {[llength $members] == 0} {
      error "scan chain $chain takes no flop"
    }

    set scan_net [port_net [lindex $scan_ins $chain]]
    set previous ""
    set clocks {}
    foreach flop $members {
      set domain [dict get $domain_of $flop]
      if {$previous ne "" && [dict get $domain_of $previous] ne $domain} {
        set latch [new_cell $lockup_master scan_lockup_$lockups $flop]
        set tie [new_cell sg13g2_tiehi scan_tie_$lockups $flop]
        set tie_net [new_net scan_tie_net_$lockups]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $scan_net
        set scan_net [new_net scan_lockup_net_$lockups]
        [$latch findITerm Q] connect $scan_net
        incr lockups
      }
      if {$domain ni $clocks} {
        lappend clocks $domain
      }
      [$flop findITerm SCD] connect $scan_net
      set q [$flop findITerm Q]
      set scan_net [$q getNet]
      if {$scan_net eq "NULL"} {
        set scan_net [new_net scan_q_[incr open_outputs]]
        $q connect $scan_net
      }
      set previous $flop
    }

    # drive the scan output from the chain end through a buffer
    set out_name [lindex $scan_outs $chain]
    set out_net [free_port $out_name]
    set buffer [new_cell sg13g2_buf_1 scan_out_buffer_$chain $previous]
    [$buffer findITerm A] connect $scan_net
    [$buffer findITerm X] connect $out_net
    puts "scan chain $chain: [llength $members] flops on [join $clocks {, }], [lindex $scan_ins $chain] to $out_name"
  }
  global_connect
  puts "scan: [llength $flops] flops in $chain_count chains, $lockups lockup latches, [dict size $pairs] synchronizers kept in order"
}
