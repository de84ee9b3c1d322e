proc clock_worst_slack {clock} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup slack per capture clock against its placed target, the worst
# end of each path group, and the worst paths in full.
proc report_placed_timing {file targets} {
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set lines {}
  foreach clock [lsort $clocks] {
    set slack [clock_worst_slack $clock]
    set target ""
    foreach {pattern limit} $targets {
      if {[string match $pattern $clock]} {
        set target $limit
      }
    }
    if {$slack eq ""} {
      lappend lines [format "slack %-12s no path" $clock]
    } elseif {$target eq ""} {
      lappend lines [format "slack %-12s %8.3f ns" $clock $slack]
    } else {
      set verdict [expr {$slack >= $target ? "met" : "MISSED"}]
      lappend lines [format "slack %-12s %8.3f ns  target %6.2f ns  %s" $clock $slack $target $verdict]
    }
  }
  puts [join $lines \n]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  tee -file $file -append -quiet {report_tns}
  tee -file $file -append -quiet {report_worst_slack -max}
  tee -file $file -append -quiet {report_worst_slack -min}
  tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 1 -format end}
  tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 12 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock}
}
