source flow/lib/design.tcl
source flow/shc/setup.tcl
set_thread_count $::env(THREADS)

set out_dir $::env(OUT_DIR)
set lane_dir $::env(LANE_OUT_DIR)
set work_dir $::env(WORK_DIR)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE)
set session $::env(SESSION)
file mkdir $work_dir

# The same few constraints in both sessions: the lane 0 samples against
# lane0_clk and the symbol stream against core_clk, from the clock pins,
# with the project's drive, load, uncertainty and derating.
proc constrain_ports {} {
  create_clock -name lane0_clk -period 16.275 [get_ports lane0_clk]
  create_clock -name core_clk -period 8.695 [get_ports core_clk]
  set_clock_uncertainty -setup 0.4 [get_clocks lane0_clk]
  set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks {lane0_clk core_clk}]
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.020 [all_outputs]
  set_input_delay -clock lane0_clk 0.0 [get_ports {lane0_sample_i[*]}]
  set_output_delay -clock core_clk 0.0 [get_ports {axis_tdata[*]}]
}

proc worst {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no $delay path $args"
  }
  return $worst
}

proc measure {file} {
  set channel [open $file w]
  foreach {name delay from to} {
    lane0_sample_i_setup max {lane0_sample_i[*]} {}
    lane0_sample_i_hold min {lane0_sample_i[*]} {}
    axis_tdata_setup max {} {axis_tdata[*]}
    axis_tdata_hold min {} {axis_tdata[*]}
  } {
    set arguments {}
    if {$from ne ""} {
      lappend arguments -from [get_ports $from]
    }
    if {$to ne ""} {
      lappend arguments -to [get_ports $to]
    }
    puts $channel [format "%s %.4f" $name [worst $delay {*}$arguments]]
  }
  close $channel
}

set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set spef_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

if {$session eq "flat"} {
  # both levels' netlists, each lane copy with the lane's parasitics
  set block_views {}
  read_libraries [list $corner]
  read_verilog $lane_dir/shc_lane.v
  read_verilog $out_dir/shc.v
  link_design -hier shc
  read_spef $out_dir/shc_$corner.spef
  for {set lane 0} {$lane < 4} {incr lane} {
    read_spef -path u_lane$lane $lane_dir/shc_lane_$corner.spef
  }
  constrain_ports
  measure $work_dir/arc_flat_$corner.txt
  report_checks -path_delay max -from [get_ports {lane0_sample_i[*]}] -format full_clock_expanded \
    > $work_dir/arc_flat_${corner}_paths.rpt
  exit 0
}

# the block as one cell of its own Liberty, in a wrapper with the same ports
set liberty $::env(LIBERTY)
set channel [open $out_dir/shc.v]
set text [read $channel]
close $channel
set declarations {}
set connections {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $text] {
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $work_dir/shc_wrapper.v
set channel [open $wrapper w]
puts $channel "module shc_wrapper ([join [lmap item $connections {regsub {^\.(\w+)\(.*} $item {\1}}] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  shc u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

define_corners $corner
read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[lindex [dict get $corner_conditions $corner] 0].lib
read_liberty -corner $corner $liberty
read_verilog $wrapper
link_design shc_wrapper
constrain_ports
measure $work_dir/arc_model_$corner.txt
report_checks -path_delay max -from [get_ports {lane0_sample_i[*]}] -format full_clock_expanded \
  > $work_dir/arc_model_${corner}_paths.rpt

# model against flat, each figure within the tolerance
set channel [open $work_dir/arc_flat_$corner.txt]
set flat [read $channel]
close $channel
set channel [open $work_dir/arc_model_$corner.txt]
set model [read $channel]
close $channel
set report [open $work_dir/arc_compare_$corner.rpt w]
set misses 0
puts $report "[file tail $liberty] against flat timing of both levels, $corner corner, slack in ns"
puts $report [format "%-22s %9s %9s %9s" check flat model difference]
foreach {name value} $flat {
  set other [dict get $model $name]
  set difference [expr {$other - $value}]
  set verdict ""
  if {abs($difference) > $tolerance} {
    set verdict "  MISS over $tolerance ns"
    incr misses
  }
  puts $report [format "%-22s %9.4f %9.4f %9.4f%s" $name $value $other $difference $verdict]
}
close $report
set channel [open $work_dir/arc_compare_$corner.rpt]
puts [read $channel]
close $channel
if {$misses > 0} {
  error "[file tail $liberty]: $misses arcs differ from flat timing by more than $tolerance ns"
}
