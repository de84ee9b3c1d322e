source flow/lib/design.tcl

set mode $::env(MODE)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set report [open $out_dir/$mode.rpt w]
set misses 0
set section_misses {}

proc say {text} {
  puts $text
  puts $::report $text
}

proc miss {text} {
  lappend ::section_misses $text
  incr ::misses
}

proc end_section {} {
  foreach text $::section_misses {
    say "MISS $text"
  }
  set ::section_misses {}
  say ""
}

proc finish {} {
  say "flat timing $::mode: $::misses misses"
  close $::report
  exit [expr {$::misses > 0}]
}

proc view_line {level stage netlist spef} {
  set when [clock format [file mtime $netlist] -format "%Y-%m-%d %H:%M"]
  if {$stage eq "final"} {
    set kind "routed, extracted parasitics"
  } else {
    set kind "placed, parasitics estimated from the placement"
  }
  return [format "%-9s %-15s %s (%s, %s)" $level $stage $kind $netlist $when]
}

# Warnings of a read are counted, and the first few are shown.
proc quiet_read {what command} {
  tee -variable messages -quiet $command
  set warnings [lsort -unique [regexp -all -inline -line {^\[WARNING [^\n]*} $messages]]
  if {[llength $warnings] > 0} {
    say "note: $what gave [llength $warnings] distinct warnings, among them:"
    foreach warning [lrange $warnings 0 3] {
      say "  $warning"
    }
  }
}

set heading [list "flat timing of shc with its four lanes, mode $mode" \
  [view_line shc_lane $::env(LANE_STAGE) $::env(LANE_NETLIST) $::env(LANE_SPEF)] \
  [view_line shc $::env(TOP_STAGE) $::env(TOP_NETLIST) $::env(TOP_SPEF)]]
foreach {level stage} [list shc_lane $::env(LANE_STAGE) shc $::env(TOP_STAGE)] {
  if {$stage ni {5_clock 6_route_global final}} {
    lappend heading "note: $level has no clock tree at $stage, so its clock arrivals are those of unbuffered nets"
  }
}
if {$::env(LANE_STAGE) ne "final" || $::env(TOP_STAGE) ne "final"} {
  lappend heading "note: figures rest on placed views and estimated parasitics, not on the routed layout"
}
foreach line $heading {
  say $line
}
say ""

# both levels flat, each lane copy with the lane's parasitics
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set block_views {}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_refs/sg13g2_sram/lef/$master.lef
}
read_libraries {slow fast}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier shc

quiet_read "the top's parasitics" [list read_spef $::env(TOP_SPEF)]
for {set lane 0} {$lane < 4} {incr lane} {
  quiet_read "the parasitics of u_lane$lane" [list read_spef -path u_lane$lane $::env(LANE_SPEF)]
}

# constraints of the mode, with propagated clocks
set clock_tree_built 1
if {$mode eq "func"} {
  set test_pins held
}
quiet_read "constraints/shc_$mode.sdc" [list read_sdc constraints/shc_$mode.sdc]
if {$mode eq "func"} {
  # The top's bound on the core_clk crossings into each lane ends on the
  # lane's pins, which are no endpoints in a flat netlist. It is applied
  # here through those pins to the lane's first synchronizer flops.
  for {set lane 0} {$lane < 4} {incr lane} {
    set toward_lane [get_pins "u_lane${lane}/rd_gray[*] u_lane${lane}/cfg_req u_lane${lane}/cfg_we u_lane${lane}/cfg_addr[*] u_lane${lane}/cfg_wdata[*]"]
    set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -through $toward_lane -to [get_clocks lane${lane}_clk]
    set_false_path -hold -from [get_clocks core_clk] -through $toward_lane -to [get_clocks lane${lane}_clk]
  }
}
set_propagated_clock [all_clocks]
# Paths between unrelated clocks are reported as misses by name, so the
# timer's note on their common period is left out.
suppress_message STA 1010
set corners $::timing_corners
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]

proc worst_path {clock delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -scenes $corner] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# setup and hold
say "worst slack per clock (ns)"
say [format "%-10s %-5s %9s %9s" clock corner setup hold]
set failing {}
set unchecked {}
foreach clock $clocks {
  foreach corner $corners {
    set row [format "%-10s %-5s" $clock $corner]
    foreach delay {max min} {
      set path [worst_path $clock $delay $corner]
      if {$path eq ""} {
        append row [format " %9s" "no path"]
        lappend unchecked [list $clock $corner [expr {$delay eq "max" ? "setup" : "hold"}]]
        continue
      }
      set slack [get_property $path slack]
      append row [format " %9.3f" $slack]
      if {$slack < 0.0} {
        lappend failing [list $clock $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack $path]
      }
    }
    say $row
  }
}
foreach item $failing {
  lassign $item clock corner check slack path
  miss [format "%s %s %s %.3f ns at %s, %s to %s" $mode $clock $check $slack $corner \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# a clock of the mode with no path left is an exception gone wrong
foreach item $unchecked {
  lassign $item clock corner check
  miss [format "%s %s %s has no path at %s" $mode $clock $check $corner]
}
end_section

if {$mode ne "func"} {
  finish
}

# The late arrival of the clock's rising edge at a pin, and of data that
# the rising edge launched, from report_arrival's lines such as
# "(core_clk ^) r 1.2:1.3 f 1.4:1.5". Unreached transitions read ---.
proc late_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set late ""
  foreach line [split $text \n] {
    if {![string match "($clock ^)*" $line]} {
      continue
    }
    foreach {- value} [regexp -all -inline {[rf] [-0-9.]+:([-0-9.]+)} $line] {
      if {$late eq "" || $value > $late} {
        set late $value
      }
    }
  }
  return $late
}

# A macro's every clock pin is listed with its registers, so each pin is
# kept only where the clock reaches it.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq $clock} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  return $sinks
}

# clock insertion and skew
set tree_limits {core_clk {5.1 0.6 11} lane0_clk {2.7 0.5 2} lane1_clk {2.7 0.5 2} lane2_clk {2.7 0.5 2} lane3_clk {2.7 0.5 2}}
say "clock insertion and skew from each clock pin (ns), late arrival of the rising edge at every sink;"
say "limits hold at the slow corner, the fast corner is shown for reference"
say [format "%-10s %-5s %6s %6s %8s %8s %8s %8s %8s" clock corner sinks srams earliest latest skew insertion skew]
say [format "%-58s %8s %8s" "" limit limit]
set extremes {}
dict for {clock limits} $tree_limits {
  lassign $limits insertion_limit skew_limit sram_count
  set sinks [clock_sinks $clock]
  set srams 0
  foreach name [dict keys $sinks] {
    if {[string match *RM_IHPSG13_* [get_property [get_property [dict get $sinks $name] instance] ref_name]]} {
      incr srams
    }
  }
  foreach corner $corners {
    set earliest ""
    set latest ""
    set unreached 0
    dict for {name pin} $sinks {
      set arrival [late_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        incr unreached
        continue
      }
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
      }
      if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
      }
    }
    if {$earliest eq ""} {
      say [format "%-10s %-5s %6d %6d  no arrival" $clock $corner [dict size $sinks] $srams]
      miss "$clock reaches none of its sinks at $corner"
      continue
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    say [format "%-10s %-5s %6d %6d %8.3f %8.3f %8.3f %8.2f %8.2f" $clock $corner [dict size $sinks] $srams \
      [lindex $earliest 0] [lindex $latest 0] $skew $insertion_limit $skew_limit]
    if {$corner ne "slow"} {
      continue
    }
    lappend extremes "$clock earliest [lindex $earliest 1], latest [lindex $latest 1]"
    if {[lindex $latest 0] > $insertion_limit} {
      miss [format "%s insertion %.3f ns over %.2f ns at %s" $clock [lindex $latest 0] $insertion_limit [lindex $latest 1]]
    }
    if {$skew > $skew_limit} {
      miss [format "%s skew %.3f ns over %.2f ns" $clock $skew $skew_limit]
    }
    if {$unreached > 0} {
      miss "$clock leaves $unreached of its sinks unreached"
    }
  }
  if {$srams != $sram_count} {
    miss "$clock clocks $srams SRAM pins, not $sram_count"
  }
}
foreach line $extremes {
  say "  $line"
}
end_section

# Gray pointer buses
# Each bit's delay runs from the launch flop's clock pin to the D pin of
# the first flop behind the lane's pin, with the clock latency taken off.
set gray [open $out_dir/gray_skew.rpt w]
proc gray_say {text} {
  say $text
  puts $::gray $text
}
foreach line [lrange $heading 1 end] {
  puts $gray $line
}
set delay_limit 6.0
set spread_limit 1.0
set summary {}
gray_say "Gray pointer buses, flat, delay from the launch flop's clock pin to the first synchronizer flop (ns);"
gray_say "limits $delay_limit ns delay and $spread_limit ns bit-to-bit spread at both corners"
for {set lane 0} {$lane < 4} {incr lane} {
  foreach {bus launch_clock} [list wr_gray lane${lane}_clk rd_gray core_clk] {
    set delays {}
    set rows {}
    for {set bit 0} {$bit < 11} {incr bit} {
      set through [get_pins u_lane${lane}/${bus}\[$bit\]]
      set path [lindex [find_timing_paths -through $through -path_delay max -unconstrained \
        -group_path_count 1 -scenes slow] 0]
      if {$path eq ""} {
        miss "u_lane$lane $bus\[$bit\] has no timing path"
        continue
      }
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start is_port]} {
        miss "u_lane$lane $bus\[$bit\] starts at a port, not at a flop"
        continue
      }
      set launch [get_full_name [get_property $start instance]]
      set capture [get_full_name [get_property $end instance]]
      set launch_clock_pin [get_pins -quiet $launch/CLK]
      if {[llength $launch_clock_pin] != 1} {
        miss "u_lane$lane $bus\[$bit\] starts at $launch, which is no flop"
        continue
      }
      set row [format "%3d  %-55s %-50s" $bit $launch $capture]
      foreach corner $corners {
        set clock_arrival [late_arrival $launch_clock_pin $launch_clock $corner]
        set data_arrival [late_arrival $end $launch_clock $corner]
        if {$clock_arrival eq "" || $data_arrival eq ""} {
          miss "u_lane$lane $bus\[$bit\] has no arrival from $launch_clock at $corner"
          append row [format " %7s" "-"]
          continue
        }
        set delay [expr {$data_arrival - $clock_arrival}]
        dict lappend delays $corner $delay
        append row [format " %7.3f" $delay]
      }
      lappend rows $row
    }
    gray_say ""
    gray_say "u_lane$lane $bus, launched by $launch_clock"
    gray_say [format "%3s  %-55s %-50s %7s %7s" bit "launch flop" "first synchronizer flop" {*}$corners]
    foreach row $rows {
      gray_say $row
    }
    set largest_row [format "%-110s" "largest"]
    set spread_row [format "%-110s" "spread"]
    foreach corner $corners {
      if {![dict exists $delays $corner]} {
        append largest_row [format " %7s" -]
        append spread_row [format " %7s" -]
        continue
      }
      set values [dict get $delays $corner]
      set largest [tcl::mathfunc::max {*}$values]
      set spread [expr {$largest - [tcl::mathfunc::min {*}$values]}]
      append largest_row [format " %7.3f" $largest]
      append spread_row [format " %7.3f" $spread]
      set verdict [expr {[llength $values] == 11 ? "met" : "MISSED"}]
      if {$largest > $delay_limit} {
        miss [format "u_lane%d %s delay %.3f ns over %.1f ns at %s" $lane $bus $largest $delay_limit $corner]
        set verdict MISSED
      }
      if {$spread > $spread_limit} {
        miss [format "u_lane%d %s spread %.3f ns over %.1f ns at %s" $lane $bus $spread $spread_limit $corner]
        set verdict MISSED
      }
      lappend summary [format "%-8s %-8s %-5s %8.3f %8.3f  %s" u_lane$lane $bus $corner $largest $spread $verdict]
    }
    gray_say $largest_row
    gray_say $spread_row
  }
}
gray_say ""
gray_say [format "%-8s %-8s %-5s %8s %8s  %s" lane bus corner largest spread verdict]
foreach line $summary {
  gray_say $line
}
close $gray
end_section
finish
