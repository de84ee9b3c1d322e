# Clocks with their periods, edges and sources, then each port's worst setup
# and hold slack at the slow corner, or "none" where no constraint reaches it.
proc port_slack {port delay} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f $worst]
}

proc write_constraint_summary {file} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  set clocks {}
  foreach clock [all_clocks] {
    set sources [lsort [lmap source [get_property $clock sources] {get_full_name $source}]]
    lappend clocks [format "clock %s period %.4f waveform {%s} sources {%s} propagated %s" \
      [get_name $clock] [get_property $clock period] [lmap edge [$clock waveform] {format %.4f [expr {$edge * 1e9}]}] $sources \
      [get_property $clock is_propagated]]
  }
  puts $channel [join [lsort $clocks] \n]
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    lappend ports [format "port %s %s setup %s hold %s" [get_full_name $port] \
      [get_property $port direction] [port_slack $port max] [port_slack $port min]]
  }
  puts $channel [join [lsort $ports] \n]
  close $channel
}

# The constraints are read with their warnings kept, one a line, since a
# hardened block's model warns of tied and joined pins in every session.
proc read_constraints_warnings {sdc} {
  tee -variable messages -quiet [list read_sdc $sdc]
  set warnings [lsort -unique [regexp -all -inline -line {^\[WARNING [^\n]*} $messages]]
  foreach warning $warnings {
    puts $warning
  }
  return $warnings
}

proc write_lines {file lines} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  if {[llength $lines] > 0} {
    puts $channel [join $lines \n]
  }
  close $channel
}

proc file_lines {file} {
  set channel [open $file]
  set text [string trimright [read $channel] \n]
  close $channel
  if {$text eq ""} {
    return {}
  }
  return [split $text \n]
}
