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

proc view_line {level stage netlist} {
  set when [clock format [file mtime $netlist] -format "%Y-%m-%d %H:%M"]
  if {$stage eq "final"} {
    set kind "routed"
  } else {
    set kind "placed, parasitics estimated from the placement"
  }
  return [format "%-9s %-15s %s (%s, %s)" $level $stage $kind $netlist $when]
}

# Warnings of a read are counted, and the first few are shown. A read that
# stops with an error is returned as its message.
proc quiet_read {what command} {
  if {[catch {tee -variable messages -quiet $command} error]} {
    return $error
  }
  set warnings [lsort -unique [regexp -all -inline -line {^\[WARNING [^\n]*} $messages]]
  if {[llength $warnings] > 0} {
    say "note: $what gave [llength $warnings] distinct warnings, among them:"
    foreach warning [lrange $warnings 0 3] {
      say "  $warning"
    }
  }
  return ""
}

if {$mode eq "func"} {
  file delete $out_dir/gray_skew.rpt $out_dir/clocks.rpt
}

set levels [list shc_lane LANE shc TOP]
set heading [list "flat timing of shc with its four lanes, mode $mode"]
foreach {level prefix} $levels {
  lappend heading [view_line $level $::env(${prefix}_STAGE) $::env(${prefix}_NETLIST)]
}
foreach {level prefix} $levels {
  set stage $::env(${prefix}_STAGE)
  if {$stage ni {5_clock 6_route_global final}} {
    lappend heading "note: $level has no clock tree at $stage, so its clock arrivals are those of unbuffered nets"
  }
}
if {$::env(LANE_STAGE) ne "final" || $::env(TOP_STAGE) ne "final"} {
  lappend heading "note: figures rest on placed views and estimated parasitics, not on the routed layout"
}

# parasitics of each corner
# A routed level reads the extraction of each corner that its sign-off run
# wrote, named after the corner's cell library conditions, and that run
# must have read the same routed DEF. A placed level reads its one estimate
# at every corner. A file that is missing is a miss, and no other file
# stands in for it.
set corners {slow fast}
set parasitics {}
set parasitics_misses {}
foreach {level prefix} $levels {
  if {$::env(${prefix}_STAGE) ne "final"} {
    foreach corner $corners {
      dict set parasitics $corner $level $::env(${prefix}_SPEF)
    }
    continue
  }
  set run_dir $::env(${prefix}_SIGNOFF)
  foreach corner $corners {
    set condition [lindex [dict get $corner_conditions $corner] 0]
    dict set parasitics $corner $level $run_dir/parasitics/$condition.spef
  }

  set def [file rootname $::env(${prefix}_NETLIST)].def
  set run_report $run_dir/report.json
  if {![file exists $run_report]} {
    lappend parasitics_misses "$level has no sign-off run at $run_dir, so its parasitics are unknown"
    continue
  }
  set channel [open $run_report]
  set run_inputs [read $channel]
  close $channel
  set run_sum ""
  foreach {- path sum} [regexp -all -inline {"([^"]+)": "([0-9a-f]{64})"} $run_inputs] {
    if {[file tail $path] eq [file tail $def] && [file tail [file dirname $path]] eq $level} {
      set run_sum $sum
    }
  }
  if {![file exists $def]} {
    lappend parasitics_misses "$level has no routed layout $def to hold its sign-off run to"
    continue
  }
  set layout_sum [lindex [exec sha256sum $def] 0]
  if {$run_sum eq ""} {
    lappend parasitics_misses "the sign-off run of $level in $run_dir read no [file tail $def]"
  } elseif {$run_sum ne $layout_sum} {
    lappend parasitics_misses "the sign-off run of $level in $run_dir extracted another layout than $def"
  }
}

# the design name and capacitance unit from a SPEF header
proc spef_header {spef} {
  set header {design "" unit "no *C_UNIT"}
  set channel [open $spef]
  while {[gets $channel line] >= 0 && ![string match "\*NAME_MAP*" $line]} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line - design]} {
      dict set header design $design
    }
    if {[regexp {^\*C_UNIT\s+(.*\S)} $line - unit]} {
      dict set header unit "*C_UNIT $unit"
    }
  }
  close $channel
  return $header
}

lappend heading "" "parasitics read at each corner"
lappend heading [format "%-6s %-9s %s" corner level file]
foreach corner $corners {
  foreach {level prefix} $levels {
    set spef [dict get $parasitics $corner $level]
    set instances [expr {$level eq "shc_lane" ? ", u_lane0 to u_lane3" : ""}]
    if {![file exists $spef]} {
      lappend heading [format "%-6s %-9s %s (missing)" $corner $level $spef]
      lappend parasitics_misses "no parasitics of $level at $corner: $spef is missing"
      continue
    }
    set header [spef_header $spef]
    lappend heading [format "%-6s %-9s %s (%s%s)" $corner $level $spef [dict get $header unit] $instances]
    if {[dict get $header design] ne $level} {
      lappend parasitics_misses "the parasitics of $level at $corner describe\
        [expr {[dict get $header design] eq "" ? "no design" : [dict get $header design]}]: $spef"
    }
  }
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
read_libraries $corners
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier shc

foreach corner $corners {
  set spef [dict get $parasitics $corner shc]
  if {[file exists $spef]} {
    set error [quiet_read "the top's parasitics at $corner" [list read_spef -corner $corner $spef]]
    if {$error ne ""} {
      lappend parasitics_misses "the top's parasitics at $corner did not read: $error"
    }
  }
  set spef [dict get $parasitics $corner shc_lane]
  if {![file exists $spef]} {
    continue
  }
  for {set lane 0} {$lane < 4} {incr lane} {
    set error [quiet_read "the parasitics of u_lane$lane at $corner" \
      [list read_spef -corner $corner -path u_lane$lane $spef]]
    if {$error ne ""} {
      lappend parasitics_misses "the parasitics of u_lane$lane at $corner did not read: $error"
    }
  }
}

# parasitic annotation
# Every net of a level that joins two or more pins there has wires in the
# layout, so its file must hold that net. A net whose driver shows no wire
# capacitance at a corner after the reads has no parasitics there, and only
# a net without a load may be so. Each lane copy reads the same file, so the
# file is held to lane 0's nets.
proc wired_nets {scope} {
  set nets {}
  if {$scope eq ""} {
    foreach net [get_nets *] {
      set terminals [llength [get_ports -quiet -of_objects $net]]
      set lanes {}
      foreach pin [get_pins -of_objects $net] {
        if {[regexp {^(u_lane[0-3])/} [get_full_name $pin] - lane]} {
          dict set lanes $lane 1
        } else {
          incr terminals
        }
      }
      if {$terminals + [dict size $lanes] >= 2} {
        lappend nets [get_full_name $net]
      }
    }
    return $nets
  }
  foreach net [get_nets $scope/*] {
    set name [string range [get_full_name $net] [string length $scope/] end]
    set terminals [llength [get_pins -of_objects $net]]
    if {[llength [get_pins -quiet $scope/$name]] > 0} {
      incr terminals
    }
    if {$terminals >= 2} {
      lappend nets $name
    }
  }
  return $nets
}

proc spef_nets {spef} {
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set names {}
  foreach {- index name} [regexp -all -inline -line {^(\*[0-9]+) (\S+)$} $text] {
    dict set names $index $name
  }
  set nets {}
  foreach {- net} [regexp -all -inline -line {^\*D_NET (\S+)} $text] {
    if {[dict exists $names $net]} {
      set net [dict get $names $net]
    }
    dict set nets [string map {\\ ""} $net] 1
  }
  return $nets
}

set drivers {}
foreach pin [get_pins -hierarchical -filter "direction == output && is_hierarchical == false" *] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 1} {
    lappend drivers [list [get_full_name $pin] $net]
  }
}
foreach port [get_ports -filter "direction == input" *] {
  set net [get_nets -quiet [get_name $port]]
  if {[llength $net] == 1} {
    lappend drivers [list [get_name $port] $net]
  }
}

set wired [dict create shc [wired_nets ""] shc_lane [wired_nets u_lane0]]
set spef_net_sets {}
say "parasitic annotation: wired nets that a level's file lacks, and drivers without wire capacitance"
say [format "%-6s %14s %14s %14s %16s" corner "lane file" "top file" "drivers, load" "drivers, no load"]
foreach corner $corners {
  set row [format "%-6s" $corner]
  foreach {level prefix} $levels {
    set spef [dict get $parasitics $corner $level]
    if {![file exists $spef]} {
      append row [format " %14s" -]
      continue
    }
    if {![dict exists $spef_net_sets $spef]} {
      dict set spef_net_sets $spef [spef_nets $spef]
    }
    set held [dict get $spef_net_sets $spef]
    set missing {}
    foreach net [dict get $wired $level] {
      if {![dict exists $held $net]} {
        lappend missing $net
      }
    }
    append row [format " %14s" "[llength $missing] of [llength [dict get $wired $level]]"]
    if {[llength $missing] > 0} {
      lappend parasitics_misses "the parasitics of $level at $corner lack [llength $missing] of its\
        [llength [dict get $wired $level]] wired nets, among them [join [lrange $missing 0 2] {, }]"
    }
  }

  set unloaded 0
  set unannotated {}
  foreach item $drivers {
    lassign $item driver net
    with_output_to_variable text {report_net -corner $corner -digits 6 $net}
    if {![regexp {Wire capacitance: ([-0-9.e]+)} $text - wire] ||
        ![regexp {Number of loads: ([0-9]+)} $text - loads]} {
      lappend unannotated $driver
      continue
    }
    if {$wire > 0.0} {
      continue
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      lappend unannotated $driver
    }
  }
  say [format "%s %14d %16d" $row [llength $unannotated] $unloaded]
  if {[llength $unannotated] > 0} {
    lappend parasitics_misses "[llength $unannotated] drivers with loads have no parasitics at $corner,\
      among them [join [lrange $unannotated 0 2] {, }]"
  }
}
foreach text $parasitics_misses {
  miss $text
}
end_section
if {[llength $parasitics_misses] > 0} {
  say "not timed: the parasitics of a corner are missing or incomplete"
  finish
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
      puts [format "worst %s %s %s %.3f ns: %s to %s" $clock $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
        $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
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
# Each corner's extremes go to clocks.rpt for hand-off, with the sinks that
# set them.
set clocks_report [open $out_dir/clocks.rpt w]
foreach line $heading {
  puts $clocks_report $line
}
puts $clocks_report ""
puts $clocks_report "clock insertion from each clock pin and skew (ns), late arrival of the rising edge at every sink;"
puts $clocks_report "limits hold at the slow corner, the fast corner is shown for reference"
puts $clocks_report ""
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
      puts $clocks_report [format "%-10s %-5s %d sinks, none reached" $clock $corner [dict size $sinks]]
      miss "$clock reaches none of its sinks at $corner"
      continue
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    say [format "%-10s %-5s %6d %6d %8.3f %8.3f %8.3f %8.2f %8.2f" $clock $corner [dict size $sinks] $srams \
      [lindex $earliest 0] [lindex $latest 0] $skew $insertion_limit $skew_limit]
    set verdict "for reference"
    if {$corner eq "slow"} {
      set verdict [expr {[lindex $latest 0] <= $insertion_limit && $skew <= $skew_limit && $unreached == 0 ? "met" : "MISSED"}]
    }
    puts $clocks_report [format "%-10s %-5s %d sinks (%d SRAM clock pins), %d unreached, limits %.2f and %.2f: %s" \
      $clock $corner [dict size $sinks] $srams $unreached $insertion_limit $skew_limit $verdict]
    puts $clocks_report [format "  earliest %8.3f  %s" {*}$earliest]
    puts $clocks_report [format "  latest   %8.3f  %s" {*}$latest]
    puts $clocks_report [format "  skew     %8.3f" $skew]
    lappend extremes "$clock at $corner earliest [lindex $earliest 1], latest [lindex $latest 1]"
    if {$corner ne "slow"} {
      continue
    }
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
    puts $clocks_report "  $clock clocks $srams SRAM pins, not $sram_count"
    miss "$clock clocks $srams SRAM pins, not $sram_count"
  }
}
close $clocks_report
foreach line $extremes {
  say "  $line"
}
end_section

# Gray pointer buses
# Each bit's delay runs from the launch flop's clock pin to the D pin of
# the first synchronizer flop behind the lane's pin, with the clock latency
# taken off, and its path is found at each corner on that corner's
# parasitics.
set gray [open $out_dir/gray_skew.rpt w]
proc gray_say {text} {
  say $text
  puts $::gray $text
}
puts $gray "Gray pointer buses of shc with its four lanes, flat"
foreach line [lrange $heading 1 end] {
  puts $gray $line
}
puts $gray ""
set delay_limit 6.0
set spread_limit 1.0
set summary {}
gray_say "delay from the launch flop's clock pin to the first synchronizer flop (ns);"
gray_say "limits $delay_limit ns delay and $spread_limit ns bit-to-bit spread at both corners"

proc gray_bit {lane bus bit launch_clock corner} {
  set through [get_pins u_lane${lane}/${bus}\[$bit\]]
  set path [lindex [find_timing_paths -through $through -path_delay max -unconstrained \
    -group_path_count 1 -scenes $corner] 0]
  if {$path eq ""} {
    return "has no timing path at $corner"
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port]} {
    return "starts at a port at $corner, not at a flop"
  }
  set launch [get_full_name [get_property $start instance]]
  set capture [get_full_name [get_property $end instance]]
  set launch_clock_pin [get_pins -quiet $launch/CLK]
  if {[llength $launch_clock_pin] != 1} {
    return "starts at $launch at $corner, which is no flop"
  }
  if {![string match {*sync.stage1\[*\]*} $capture]} {
    return "ends at $capture at $corner, which is no first synchronizer flop"
  }
  set clock_arrival [late_arrival $launch_clock_pin $launch_clock $corner]
  set data_arrival [late_arrival $end $launch_clock $corner]
  if {$clock_arrival eq "" || $data_arrival eq ""} {
    return "has no arrival from $launch_clock at $corner"
  }
  return [list [expr {$data_arrival - $clock_arrival}] $launch $capture]
}

for {set lane 0} {$lane < 4} {incr lane} {
  foreach {bus launch_clock} [list wr_gray lane${lane}_clk rd_gray core_clk] {
    set name "u_lane$lane $bus"
    set timed {}
    set flops {}
    set rows {}
    for {set bit 0} {$bit < 11} {incr bit} {
      set row ""
      foreach corner $corners {
        set result [gray_bit $lane $bus $bit $launch_clock $corner]
        if {[llength $result] != 3} {
          miss "$name\[$bit\] $result"
          append row [format " %7s" -]
          continue
        }
        lassign $result delay launch capture
        dict set timed $corner $bit $delay
        if {![dict exists $flops $bit]} {
          dict set flops $bit [list $launch $capture]
        } elseif {[dict get $flops $bit] ne [list $launch $capture]} {
          miss "$name\[$bit\] runs from $launch to $capture at $corner, another path than at [lindex $corners 0]"
        }
        append row [format " %7.3f" $delay]
      }
      set pair [expr {[dict exists $flops $bit] ? [dict get $flops $bit] : {- -}}]
      lappend rows [format "%3d  %-55s %-55s%s" $bit {*}$pair $row]
    }

    gray_say ""
    gray_say "$name, launched by $launch_clock"
    gray_say [format "%3s  %-55s %-55s %7s %7s" bit "launch flop" "first synchronizer flop" {*}$corners]
    foreach row $rows {
      gray_say $row
    }
    foreach corner $corners {
      set bits [expr {[dict exists $timed $corner] ? [dict get $timed $corner] : {}}]
      if {[dict size $bits] == 0} {
        gray_say "$corner: no bit timed: FAIL"
        lappend summary [format "%-8s %-8s %-5s %8s %4s %8s %10s  %s" u_lane$lane $bus $corner - - - - FAIL]
        continue
      }
      set worst ""
      set least ""
      dict for {bit delay} $bits {
        if {$worst eq "" || $delay > [dict get $bits $worst]} {
          set worst $bit
        }
        if {$least eq "" || $delay < [dict get $bits $least]} {
          set least $bit
        }
      }
      set largest [dict get $bits $worst]
      set spread [expr {$largest - [dict get $bits $least]}]
      set verdict pass
      if {[dict size $bits] != 11} {
        set verdict FAIL
      }
      if {$largest > $delay_limit} {
        miss [format "%s delay %.3f ns over %.1f ns at %s, bit %d" $name $largest $delay_limit $corner $worst]
        set verdict FAIL
      }
      if {$spread > $spread_limit} {
        miss [format "%s spread %.3f ns over %.1f ns at %s, bits %d and %d" $name $spread $spread_limit $corner $least $worst]
        set verdict FAIL
      }
      lassign [dict get $flops $worst] launch capture
      gray_say [format "%s: worst %.3f ns at bit %d (%s to %s), spread %.3f ns from bit %d to bit %d, %d of 11 bits timed: %s" \
        $corner $largest $worst $launch $capture $spread $least $worst [dict size $bits] $verdict]
      lappend summary [format "%-8s %-8s %-5s %8.3f %4d %8.3f %10s  %s" u_lane$lane $bus $corner $largest $worst \
        $spread "$least, $worst" $verdict]
    }
  }
}
gray_say ""
gray_say [format "%-8s %-8s %-5s %8s %4s %8s %10s  %s" lane bus corner worst bit spread bits verdict]
foreach line $summary {
  gray_say $line
}
foreach text $section_misses {
  puts $gray "MISS $text"
}
close $gray
end_section
finish
