# Repair gives every constant input a tie cell of its own, some 640 in a
# lane, which is 0.7 points of its utilization. After the first repair each
# tie cell takes over the loads of its neighbours up to the fanout limit,
# the emptied ones are removed, and the rest are kept from later repairs,
# which would split them again. Spare groups keep their own ties.
proc merge_tie_cells {master fanout reach} {
  set block [ord::get_db_block]
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && ![string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend ties [list $inst [microns $x] [microns $y]]
    }
  }
  set ties [lsort -real -index 1 $ties]
  set removed {}
  set before [llength $ties]
  for {set first 0} {$first < [llength $ties]} {incr first} {
    lassign [lindex $ties $first] keeper kx ky
    if {[dict exists $removed $keeper]} {
      continue
    }
    set net [tie_output_net $keeper]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [net_loads $net]]
    for {set other [expr {$first + 1}]} {$other < [llength $ties] && $loads < $fanout} {incr other} {
      lassign [lindex $ties $other] inst x y
      if {$x - $kx > $reach} {
        break
      }
      if {[dict exists $removed $inst] || abs($y - $ky) > $reach} {
        continue
      }
      set other_net [tie_output_net $inst]
      if {$other_net eq "NULL"} {
        continue
      }
      set moving [net_loads $other_net]
      if {$loads + [llength $moving] > $fanout} {
        continue
      }
      foreach iterm $moving {
        $iterm disconnect
        $iterm connect $net
      }
      incr loads [llength $moving]
      dict set removed $inst 1
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $other_net
    }
  }
  foreach tie $ties {
    set inst [lindex $tie 0]
    if {![dict exists $removed $inst]} {
      set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    }
  }
  puts "ties $master: $before cells, [dict size $removed] merged into their neighbours"
}

proc tie_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
