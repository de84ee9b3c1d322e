set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc stage_path {name} {
  return $::env(PNR_DIR)/$name
}

proc read_libraries {} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_libraries
  read_db [stage_path $name.odb]
  read_timing_setup
}

proc read_timing_setup {} {
  read_constraints $::env(SDC)
  constrain_scan_lockups
  source $::platform_dir/setRC.tcl
}

# Chains pass from one clock to another only through lockup latches, and
# only in shift, where one scan clock drives both sides. In the functional
# mode a path that leaves a lockup latch joins two unrelated clocks, so it is
# bounded by a plain delay that keeps the latch beside the next flop, and has
# no hold check.
proc constrain_scan_lockups {} {
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups] > 0} {
    set_max_delay 4.0 -from $lockups
    set_false_path -hold -from $lockups
  }
}

proc save_stage {name} {
  write_db [stage_path $name.odb]
  write_def [stage_path $name.def]
}

proc save_report {name command} {
  tee -file [stage_path reports/$name] -quiet $command
}
