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
