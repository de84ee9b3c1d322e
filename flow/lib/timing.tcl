proc clock_worst_slack {clock delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -corner $corner] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc clock_names {} {
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  return [lsort $clocks]
}

# Worst setup and hold slack per capture clock at each corner, setup at the
# slow corner against the stage's target, then the totals and the worst
# paths in full.
proc report_stage_timing {file {targets {}}} {
  set lines {}
  set corners $::timing_corners
  foreach clock [clock_names] {
    foreach corner $corners {
      foreach {check delay} {setup max hold min} {
        set slack [clock_worst_slack $clock $delay $corner]
        set verdict ""
        foreach {pattern limit} $targets {
          if {$check eq "setup" && $corner eq "slow" && $slack ne "" && [string match $pattern $clock]} {
            set verdict [format "  target %6.2f ns  %s" $limit [expr {$slack >= $limit ? "met" : "MISSED"}]]
          }
        }
        if {$slack eq ""} {
          lappend lines [format "slack %-12s %-5s %-4s      no path" $clock $check $corner]
        } else {
          lappend lines [format "slack %-12s %-5s %-4s %8.3f ns%s" $clock $check $corner $slack $verdict]
        }
      }
    }
  }
  puts [join $lines \n]
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  tee -file $file -append -quiet {report_tns -max}
  tee -file $file -append -quiet {report_tns -min}
  tee -file $file -append -quiet {report_worst_slack -max}
  tee -file $file -append -quiet {report_worst_slack -min}
  foreach corner $corners {
    tee -file $file -append -quiet [list report_checks -path_delay max -group_path_count 1 -format end -corner $corner]
  }
  tee -file $file -append -quiet {report_checks -path_delay max -group_path_count 12 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock -corner slow}
  tee -file $file -append -quiet {report_checks -path_delay min -group_path_count 4 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock -corner fast}
}

proc report_design_rules {file} {
  tee -file $file -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
