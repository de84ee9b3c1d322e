# Constraint warnings stop the flow, because every warning of read_sdc is a
# constraint that matches nothing or does nothing.
# warnings that a stage expects of its constraints, by code
set allowed_sdc_warnings {}

proc read_constraints {sdc} {
  tee -variable messages -quiet [list read_sdc $sdc]
  set warnings {}
  foreach warning [regexp -all -inline -line {^\[WARNING [^\n]*} $messages] {
    puts $warning
    if {![regexp {^\[WARNING (\S+)\]} $warning -> code] || $code ni $::allowed_sdc_warnings} {
      lappend warnings $warning
    }
  }
  if {[llength $warnings] > 0} {
    error "$sdc: [llength $warnings] constraint warnings"
  }
}

# check_setup also lists an endpoint that only a path delay from an unclocked
# port reaches, and a hardened block's timing view turns the recovery check of
# a reset pin into a setup check on the release edge alone. An endpoint that it
# lists is accepted when a timed path reaches it on both edges, or on the
# release edge of a block pin. Every other one stops the flow.
proc check_constrained_endpoints {} {
  tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
  set open {}
  set accepted {}
  set listing 0
  foreach line [split $messages \n] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {[regexp {^Warning:} $line]} {
      set listing 0
      puts $line
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      if {[endpoint_timed $name]} {
        lappend accepted $name
      } else {
        lappend open $name
      }
    }
  }
  if {[llength $accepted] > 0} {
    puts "[llength $accepted] endpoints timed by a path delay or on a block's release edge: $accepted"
  }
  foreach name $open {
    puts "unconstrained: $name"
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints"
  }
  if {[regexp {There (is|are) ([0-9]+) unclocked register} $messages -> verb count]} {
    error "$count unclocked registers"
  }
}

proc endpoint_timed {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    return 0
  }
  set rise [llength [find_timing_paths -rise_to $pin -path_delay max]]
  set fall [llength [find_timing_paths -fall_to $pin -path_delay max]]
  if {$rise > 0 && $fall > 0} {
    return 1
  }
  if {$rise == 0 || [get_ports -quiet [get_full_name $pin]] ne ""} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      set next [$other getBBox]
      if {[string compare $name [$other getName]] < 0 &&
          [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
          [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        puts "macros $name and [$other getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults illegal macro placements"
  }
  puts "macros: [llength $macros] placed legally"
}

# Every supply pin is on a net of its kind. With cells on their rows, each
# supply net must also reach all of them through the grid.
proc check_supply_pins {{on_rows 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins unconnected"
  }
  if {!$on_rows} {
    return
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
      check_power_grid -net [$net getName]
    }
  }
}
