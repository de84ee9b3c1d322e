source flow/lib/design.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
if {[llength $block_views] > 0} {
  set block_views [list $::env(LANE_OUT_DIR)/shc_lane]
}
read_libraries {slow}
read_db [stage_path final.odb]

write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

# Masters with supply pins alone (fill here) are physical only. Antenna
# diodes have a timing model and an input load, so they stay in both netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr used $name
  }
}
dict for {name count} $used {
  puts "physical only: $name $count"
}

write_verilog -remove_cells $physical $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/$design.pg.v
