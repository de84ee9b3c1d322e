# the clock gate that a register clock pin hangs behind, through the tree's
# buffers and inverters, or "" where it hangs on the free tree
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      return [$inst getName]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Latest arrival at every sink of a clock, grouped by the gate it hangs
# behind, with SRAM and block clock pins apart, so that a gated branch that
# the tree left early or late shows as a group of its own. A block's pin
# arrival leaves out the block's own tree. The test inputs are held at 0 for
# this, because a path from test_mode through a clock mux select or a clock
# gate would count as an arrival too.
proc clock_sink_groups {clock} {
  set block [ord::get_db_block]
  set groups {}
  set test_inputs [get_ports -quiet {test_mode scan_en}]
  set_case_analysis 0 $test_inputs
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $clock ni [lmap other [get_property $pin clocks] {get_name $other}]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set group srams
    } elseif {[[$inst getMaster] isBlock]} {
      set group "blocks, own tree left out"
    } else {
      set gate [clock_gate_of [$inst findITerm [get_name $pin]]]
      set group [expr {$gate eq "" ? "free" : "behind $gate"}]
    }
    dict lappend groups $group $arrival
  }
  unset_case_analysis $test_inputs
  return $groups
}

proc report_clock_tree {file} {
  set lines {}
  foreach clock [clock_names] {
    set all {}
    dict for {group arrivals} [clock_sink_groups $clock] {
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      if {![string match blocks* $group]} {
        lappend all {*}$arrivals
      }
      lappend lines [format "latency %-12s %-44s %5d sinks %6.3f to %6.3f ns, spread %5.3f ns" \
        $clock $group [llength $arrivals] $low $high [expr {$high - $low}]]
    }
    if {[llength $all] > 0} {
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      lappend lines [format "latency %-12s %-44s %5d sinks %6.3f to %6.3f ns, spread %5.3f ns" \
        $clock "all but blocks" [llength $all] $low $high [expr {$high - $low}]]
    }
  }
  puts [join $lines \n]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  foreach corner $::timing_corners {
    tee -file $file -append -quiet [list report_clock_latency -corner $corner -include_internal_latency]
    tee -file $file -append -quiet [list report_clock_skew -corner $corner -include_internal_latency]
  }
}

# latest arrival at the sinks behind a pin, at the slow corner and with the
# trees inside blocks, timed from a clock put on the pin for the moment
proc latency_behind {pin} {
  create_clock -name latency_probe -period 100.0 [get_pins $pin]
  set_propagated_clock [get_clocks latency_probe]
  tee -variable text -quiet {report_clock_latency -clock latency_probe -corner slow -include_internal_latency}
  delete_clock [get_clocks latency_probe]
  if {![regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency} $text -> early late]} {
    error "no latency behind $pin"
  }
  return $late
}

# Delay cells go in front of the inputs that a clock reaches early, one at a
# time, until the latest arrival behind each input is within the margin of
# the latest of all. Each cell is the largest whose usual delay (in the list,
# largest first) fits what is left, so that no input overtakes the latest.
# The cells are kept from later repairs.
proc balance_clock_inputs {inputs margin delay_cells} {
  set behind {}
  foreach input $inputs {
    dict set behind $input [latency_behind $input]
  }
  set added {}
  for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    set totals {}
    foreach input $inputs {
      dict set totals $input [expr {[get_property [get_pins $input] arrival_max_rise] + [dict get $behind $input]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $totals]]
    set early [lindex [lsort -stride 2 -index 1 -real $totals] 0]
    set deficit [expr {$latest - [dict get $totals $early]}]
    set cell ""
    foreach {master delay} $delay_cells {
      if {$delay <= $deficit} {
        set cell $master
        break
      }
    }
    if {$deficit <= $margin || $cell eq ""} {
      break
    }
    lappend added [insert_buffer -buffer_cell $cell -load_pins [get_pins $early] \
      -buffer_name clock_delay -net_name clock_delay_net]
  }
  foreach input $inputs {
    puts [format "clock input %-28s %.3f ns to the latest sink" $input [dict get $totals $input]]
  }
  if {[llength $added] > 0} {
    set_dont_touch $added
  }
  puts "clock inputs balanced with [llength $added] delay cells, within [format %.3f $deficit] ns"
}

# Put the given input pins straight on the net behind a port's own buffer,
# and remove the repeaters that repair had put between them, so that a tree
# can be built on that one net. Returns the net.
proc join_clock_inputs {port pins} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    set net [[[lindex $loads 0] findITerm X] getNet]
  }
  set repeaters {}
  foreach name $pins {
    set iterm [$block findITerm $name]
    set feed [$iterm getNet]
    while {$feed ne $net} {
      set driver [[$feed getFirstOutput] getInst]
      lappend repeaters $driver
      set feed [[$driver findITerm A] getNet]
    }
    $iterm disconnect
    $iterm connect $net
  }
  set removed 0
  foreach inst [lsort -unique $repeaters] {
    set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
    set out_net [$output getNet]
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
    incr removed
  }
  puts "clock inputs joined on [$net getName], $removed repeaters removed"
  return $net
}

# Each used clock gate moves to the centre of the clock pins it drives, so
# that its branch of the tree starts among its bank; detailed_placement then
# puts it in a legal site near there.
proc center_clock_gates {file} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    set box [$inst getBBox]
    set before [expr {hypot([$box xMin] - $x, [$box yMin] - $y) / [$block getDbUnitsPerMicron]}]
    $inst setLocation $x $y
    lappend lines [format "%-48s %4d loads  moved %8.1f um" [$inst getName] [llength $xs] $before]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts "clock gates centred: [llength $lines]"
}
