# Every instance's master, place and orientation, with fill and tie cells.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc check_same_cells {before} {
  set after [cell_places]
  if {[dict size $after] != [dict size $before]} {
    error "eco: [dict size $before] cells before the fix, [dict size $after] after"
  }
  dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
      error "eco: $name changed from {$place} to {[expr {[dict exists $after $name] ? [dict get $after $name] : {nothing}}]}"
    }
  }
  puts "eco: all [dict size $before] cells keep master, place and orientation"
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tielo [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Each spare is the master the fix expects, each of its inputs that the fix
# moves is on a tie net, each of its outputs is open, and every other net
# that the fix names exists.
proc check_fix {connections spares} {
  set block [ord::get_db_block]
  dict for {name master} $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "eco: spare $name is not a $master"
    }
  }
  foreach connection $connections {
    lassign $connection inst_name pin net_name
    set iterm [find_iterm $inst_name $pin]
    set net [$iterm getNet]
    if {[dict exists $spares $inst_name]} {
      if {[$iterm isInputSignal] && ![tie_net $net]} {
        error "eco: $inst_name/$pin is not on a tie net"
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        error "eco: $inst_name/$pin already drives [$net getName]"
      }
    }
    if {![string match eco_* $net_name] && [$block findNet $net_name] eq "NULL"} {
      error "eco: no net $net_name"
    }
  }
}

# the library's fanout limit, which sign-off holds every net to
set eco_max_fanout 8

# Moves each pin to its net, creating the fix's own nets (eco_*), and
# returns every net whose pins changed.
proc apply_fix {connections record} {
  set block [ord::get_db_block]
  set touched {}
  set channel [open $record w]
  foreach connection $connections {
    lassign $connection inst_name pin net_name
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
    puts $channel [format "%-44s %-4s %-24s -> %s" $inst_name $pin [expr {$old eq "NULL" ? "(open)" : [$old getName]}] $net_name]
  }
  close $channel
  set touched [lsort -unique $touched]
  foreach net $touched {
    set loads [llength [net_loads $net]]
    if {$loads > $::eco_max_fanout} {
      error "eco: [$net getName] drives $loads inputs after the fix, above the fanout limit of $::eco_max_fanout"
    }
  }
  return $touched
}

proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
}

# routed length in um of every net that the fix names or leaves
proc fix_net_lengths {connections} {
  set block [ord::get_db_block]
  set lengths {}
  foreach connection $connections {
    lassign $connection inst_name pin net_name
    set net [[find_iterm $inst_name $pin] getNet]
    if {$net ne "NULL"} {
      dict set lengths [$net getName] [wire_length $net]
    }
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set lengths $net_name [wire_length $net]
    }
  }
  return $lengths
}

proc report_fix_wires {nets before file} {
  set channel [open $file w]
  foreach net $nets {
    set name [$net getName]
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : 0.0}]
    puts $channel [format "%-32s %10.2f %10.2f" $name $old [wire_length $net]]
  }
  close $channel
}
