set design shc
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set lane_master shc_lane
set lane_views [file dirname $::env(PNR_DIR)]/shc_lane

# libraries, with both SRAMs because each outline is worked out from both levels
set lef_files [list \
  $kit_refs/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_refs/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $kit_refs/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $lane_views/$lane_master.lef]
set lib_files [list \
  $kit_refs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_refs/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib \
  $lane_views/${lane_master}_slow.lib]

# floorplan
set lane_halo 10.0
set west_strip 14.40
set reader_width 60.0
set sram_halo 10.0
set pilot_patterns {*pilot*}
set slot_patterns {*slot*}

# pins, grouped by interface
set lane_pins {
  {lane@_clk lane@_rst_n}
  {lane@_sample_i[*]}
  {lane@_sample_q[*]}
  {lane@_steer[*]}
  {lane@_scan_in[*]}
  {lane@_scan_out[*]}
}
set command_pins {
  {cmd_valid cmd_ready}
  {cmd_data[*]}
  {core_rst_n}
  {rsp_valid rsp_ready}
  {rsp_data[*]}
}
set command_span 300.0
set stream_pins {
  {axis_tvalid axis_tready axis_tlast}
  {axis_tuser[*]}
  {axis_tdata[*]}
}
set test_pins {
  {scan_clk scan_en test_mode}
  {scan_in[*]}
  {scan_out[*]}
}
set lane_pin_spans {}
set west_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
  set patterns {}
  foreach group $lane_pins {
    lappend west_pins [string map [list @ $lane] $group]
    lappend patterns {*}[string map [list @ $lane] $group]
  }
  lappend lane_pin_spans u_lane$lane $patterns
}
set pin_sides [list west $west_pins east [concat {core_clk} $command_pins $stream_pins] south $test_pins]

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set top_strap_width 4.0
set top_straps_per_lane 4
set top_strap_offset 14.0

# routing
set signal_layers Metal2-TopMetal1
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# placement
set place_density 0.64
set placed_slack_targets {core_clk -0.43 lane*_clk -0.81}

# scan
set scan_enable scan_en
set scan_ins {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_clock_order {core_clk}
set lockup_master sg13g2_dllrq_1
