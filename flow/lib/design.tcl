set kit_refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# The layout reads the platform's technology and cell views, which the
# sign-off command reads too. The kit's own technology LEF has via rules that
# the platform's lacks, and a DEF that used them could not be read there.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# corner: cell library conditions, SRAM library conditions
set corner_conditions {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc stage_path {name} {
  return $::env(PNR_DIR)/$name
}

proc corner_libs {corner} {
  lassign [dict get $::corner_conditions $corner] cells srams
  set libs [list $::platform_dir/lib/sg13g2_stdcell_$cells.lib]
  foreach master $::sram_masters {
    lappend libs $::kit_refs/sg13g2_sram/lib/${master}_$srams.lib
  }
  foreach view $::block_views {
    lappend libs ${view}_$corner.lib
  }
  return $libs
}

# Setup and hold are repaired at the slow and fast corners together. A
# timing view is written with its own corner alone.
proc read_libraries {{corners {slow fast}}} {
  set ::timing_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_lefs {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
}

proc load_stage {name {corners {slow fast}}} {
  read_libraries $corners
  read_db [stage_path $name.odb]
  read_timing_setup
}

# Once the tree is built (clock_tree_built set), the constraints time
# propagated clocks, and port budgets count from the mean arrival of each
# clock's registers.
proc read_timing_setup {} {
  read_constraints $::env(SDC)
  constrain_scan_lockups
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_corner_rc
}

# Sign-off forms the slow corner's parasitics from one nominal extraction
# with every capacitance 12% higher and the fast corner's 12% lower, the
# resistance unchanged, and gives each via cut the resistance below (ohms).
# The estimates and the flow's own extraction are formed the same way.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# The platform's wire values, set once for each loaded corner with that
# corner's capacitance; via values in the session's unit of kilohms.
proc set_corner_rc {} {
  set channel [open $::platform_dir/setRC.tcl]
  set script [string map {set_layer_rc corner_layer_rc set_wire_rc corner_wire_rc} [read $channel]]
  close $channel
  foreach corner $::timing_corners {
    set ::rc_corner $corner
    eval $script
  }
}

proc corner_rc_args {arguments} {
  set scale [dict get $::corner_capacitance $::rc_corner]
  set via ""
  set result {}
  foreach {option value} $arguments {
    switch -- $option {
      -capacitance {
        set value [expr {$value * $scale}]
      }
      -via {
        set via $value
      }
    }
    lappend result $option $value
  }
  if {$via ne "" && [dict exists $::cut_resistance $via]} {
    dict set result -resistance [expr {[dict get $::cut_resistance $via] / 1000.0}]
  }
  return [concat $result [list -corner $::rc_corner]]
}

proc corner_layer_rc {args} {
  set_layer_rc {*}[corner_rc_args $args]
}

proc corner_wire_rc {args} {
  set flags {}
  set values {}
  foreach argument $args {
    if {$argument in {-signal -clock}} {
      lappend flags $argument
    } else {
      lappend values $argument
    }
  }
  set_wire_rc {*}$flags {*}[corner_rc_args $values]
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
