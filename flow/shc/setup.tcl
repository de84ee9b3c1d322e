set design shc
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set lane_master shc_lane
set lane_views [file dirname $::env(PNR_DIR)]/shc_lane

# libraries, with both SRAMs because each outline is worked out from both levels
set lef_files [list $tech_lef $cell_lef \
  $kit_refs/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $kit_refs/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $lane_views/$lane_master.lef]
set sram_masters [list $sram_master]
set block_views [list $lane_views/$lane_master]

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

# spare cells, without a clock gate
set spare_prefix spare
set spare_group_cells {
  nand2      sg13g2_nand2_1       2
  nor2       sg13g2_nor2_1        2
  inv        sg13g2_inv_1         2
  xor2       sg13g2_xor2_1        1
  mux2       sg13g2_mux2_1        1
  aoi21      sg13g2_a21oi_1       1
  oai21      sg13g2_o21ai_1       1
  buf        sg13g2_buf_2         1
  delay      sg13g2_dlygate4sd3_1 1
  flop       sg13g2_sdfrbpq_1     2
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_clocks {core_clk}
set spare_clock_reach 120.0
set spare_gray_buses {wr_gray rd_gray}
set spare_gray_clearance 10.0
set spare_clock_pins {CLK}
set spare_pitch 250.0
set spare_sample_step 10.0
set spare_min_share 0.02
set spare_min_width 30.0
set spare_macro_halo $sram_halo
set spare_channel_max 30.0
set spare_line_width 30.0

# units by instance name, for the groups over the units that change most
set unit_patterns {
  command    {*cmd_parser*}
  bridge     {*cfg_bridge*}
  reader     {*buf_reader*}
  aligner    {*aligner*}
  phase_loop {*phase_loop*}
  pilot      {*pilot_history*}
  combiner   {*mrc*}
  stager     {*slot_stager*}
  clocks     {*clock_mux* *reset_sync*}
}
set spare_dense_units {command 2 phase_loop 2 combiner 2}
set spare_groups 20
set spare_reach 60.0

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
set tie_fanout 8
set tie_reach 80.0
set placed_setup_margin 0.0
set placed_slack_targets {core_clk -0.43 lane*_clk -0.81}

# clock tree, with leaves of at most eight sinks for the kit's fanout limit, and
# skew bound for the tree builder, which otherwise spends skew on timing (0.73 ns of core skew in the lane without it)
set clock_layers Metal3-TopMetal1
set clock_cluster_size 8
set clock_cluster_diameter 60.0
set clock_tree_options [expr {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne "" ? $::env(CTS_ARGS) : "-max_skew 0.15"}]
# Repair after the tree works every path within 0.5 ns, of which the routed
# area recovery keeps 0.3 ns (eco.tcl).
set clock_setup_margin 0.5
set hold_margin 0.1
set scan_balance_margin 0.1
set scan_delay_cells {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1 0.2 sg13g2_buf_2 0.12}

# global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set route_setup_margin 0.0
# The repair's closing pass over the whole top at global route upsized about
# 800 cells on paths that already met (release 1.5), for 3,000 um2; it
# changes failing paths alone, as in the lane.
set route_repair_failing_only 1
set antenna_margin 10

# routed repair
set eco_hold_margin 0.05
# setup margin kept by the routed area recovery (eco.tcl)
set recover_setup_margin 0.3

# hold in the shift mode, repaired after the functional mode
set shift_hold_margin 0.06
# The Gray write pointers run straight from the lanes' pins to the first
# synchronizer flops, whose D pins the shift mode times at hold, and their
# spread is bounded at 1.0 ns. The repair put delay cells on single bits,
# which took the spread to 1.47 ns in flat timing at the slow corner, so
# every bit takes the same delay cell here instead.
set shift_hold_balance_pins {u_lane*/wr_gray[*]}
set shift_hold_balance_cell sg13g2_dlygate4sd1_1
# Flat timing of the block read the outputs' shift-mode hold 0.171 ns below
# the top's own at the fast corner (axis_tuser[3] in C10), since its mean
# clock arrival counts the lanes' registers too.
set shift_output_hold_guard 0.2

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# scan
set scan_enable scan_en
set scan_ins {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_chain_clocks [lrepeat 4 {lane0_clk lane1_clk lane2_clk lane3_clk core_clk}]
set lockup_master sg13g2_dllrq_1
