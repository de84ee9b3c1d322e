proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc site_size {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return [list [microns [$site getWidth]] [microns [$site getHeight]]]
    }
  }
  error "no site $name"
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc insts_of_master {name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    error "no instance of $name"
  }
  return [lsort -command compare_names $insts]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Tracks run at 0.48 um across and 0.42 um up on Metal1 to Metal5, because
# the kit's own pitches miss the cell pins.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc constrain_pin_groups {region groups} {
  foreach group $groups {
    set_io_pin_constraint -region $region -pin_names [port_names $group] -group -order
  }
}

# hard keep-out around a macro, clipped to the core
proc keep_out {inst halo} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lassign [box_microns [[ord::get_db_block] getCoreArea]] cx0 cy0 cx1 cy1
  set region [list [expr {max($cx0, $x0 - $halo)}] [expr {max($cy0, $y0 - $halo)}] \
                   [expr {min($cx1, $x1 + $halo)}] [expr {min($cy1, $y1 + $halo)}]]
  create_blockage -region $region
}

proc port_span {patterns} {
  set block [ord::get_db_block]
  set low ""
  set high ""
  foreach name [port_names $patterns] {
    lassign [box_microns [[$block findBTerm $name] getBBox]] x0 y0 x1 y1
    set low [expr {$low eq "" ? $y0 : min($low, $y0)}]
    set high [expr {$high eq "" ? $y1 : max($high, $y1)}]
  }
  return [list $low $high]
}

# The pin table: a DEF of the die and its pins, written by flow/lib/pin_def.py
# from a released LEF. Returns a dict of signal pin -> {layer x0 y0 x1 y1}
# in microns, absolute; supply pins are left to the power grid, which the
# floorplan check and sign-off's frozen check compare.
proc read_pin_table {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> units]} {
    error "$path: no UNITS"
  }
  if {![regexp {\nPINS ([0-9]+) ;(.*)\nEND PINS} $text -> count body]} {
    error "$path: no PINS section"
  }
  set table {}
  set seen 0
  # one entry a pin: its first line starts with "    - "
  set entries {}
  foreach line [split [string trim $body "\n"] "\n"] {
    if {[string match "    - *" $line]} {
      lappend entries $line
    } elseif {[llength $entries] > 0} {
      lset entries end "[lindex $entries end]\n$line"
    } else {
      error "$path: unread line in PINS: $line"
    }
  }
  foreach entry $entries {
    if {![regexp {^    - (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION \S+ \+ USE (\S+)\n      \+ PORT\n(.*)$} $entry -> name use rest]} {
      error "$path: unread pin entry: [lindex [split $entry "\n"] 0]"
    }
    incr seen
    if {$use eq "POWER" || $use eq "GROUND"} {
      continue
    }
    if {![regexp {^        \+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)\n        \+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;$} $rest -> layer x0 y0 x1 y1 cx cy]} {
      error "$path: pin $name is not one shape placed or fixed N"
    }
    set box {}
    foreach {value centre} [list $x0 $cx $y0 $cy $x1 $cx $y1 $cy] {
      lappend box [expr {double($value + $centre) / $units}]
    }
    dict set table $name [concat [list $layer] $box]
  }
  if {$seen != $count} {
    error "$path: PINS says $count, $seen read"
  }
  return $table
}

# Places every signal pin where the table has it, and fails unless each
# block pin then has exactly the table's one shape, and the table names no
# pin that the block lacks.
proc place_pins_from_table {path} {
  set table [read_pin_table $path]
  set block [ord::get_db_block]
  dict for {name shape} $table {
    lassign $shape layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin table $path: no port $name in the design"
    }
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  }
  check_pins_against_table $path
}

proc check_pins_against_table {path} {
  set table [read_pin_table $path]
  set block [ord::get_db_block]
  set misses 0
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $table $name]} {
      puts "pin table: port $name is not in $path"
      incr misses
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [concat [list [[$box getTechLayer] getName]] [box_microns $box]]
      }
    }
    set want [dict get $table $name]
    set same [expr {[llength $shapes] == 1}]
    if {$same} {
      foreach a [lindex $shapes 0] b $want {
        if {[string is double -strict $b] ? abs($a - $b) > 1e-4 : $a ne $b} {
          set same 0
        }
      }
    }
    if {!$same} {
      puts "pin table: port $name is $shapes, the table has $want"
      incr misses
    }
    incr checked
  }
  if {$checked != [dict size $table]} {
    puts "pin table: $checked ports checked, the table has [dict size $table]"
    incr misses
  }
  if {$misses > 0} {
    error "pin table: $misses pins differ from $path"
  }
  puts "pin table: all $checked signal pins as $path has them"
  return "all $checked signal pins as $path has them"
}
