set design shc_lane
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# libraries, with both SRAMs because each outline is worked out from both levels
set lef_files [list $tech_lef $cell_lef \
  $kit_refs/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $kit_refs/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
set sram_masters [list $sram_master]
set block_views {}

# floorplan
set sram_halo 10.0
set sram_gap 10.0
set region_density 0.62
set read_band_height 15.12
set gray_cluster_width 60.0
set gray_cluster_margin 10.0

# pins, grouped by interface
set west_pins {
  {lane_clk lane_rst_n}
  {sample_i[*]}
  {sample_q[*]}
  {steer[*]}
  {scan_in[*]}
  {scan_out[*]}
}
set east_pins {
  {rd_en rd_addr[*]}
  {rd_data[*]}
  {core_clk core_rst_n}
  {wr_gray[*]}
  {rd_gray[*]}
  {cfg_req cfg_we cfg_addr[*]}
  {cfg_wdata[*]}
  {cfg_ack locked}
  {cfg_rdata[*]}
  {scan_en test_mode}
}
set gray_pins {wr_gray[*] rd_gray[*]}
set pin_sides [list west $west_pins east $east_pins]
set lane_pin_spans {}

# units by instance name
set unit_patterns {
  capture    {*capture*}
  derotator  {*derotator*}
  code_gen   {*code_gen*}
  searcher   {*searcher*}
  tracker    {*tracker*}
  despreader {*despreader*}
  writer     {*buf_writer*}
  read_port  {*read_port*}
  config     {*lane_cfg*}
}
set west_units {capture derotator tracker}

# spare cells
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
  clock_gate sg13g2_slgcp_1       1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_clocks {lane_clk core_clk}
set spare_clock_reach 120.0
set spare_gray_buses {wr_gray rd_gray}
set spare_gray_clearance 10.0
set spare_clock_pins {CLK}
set spare_pitch 280.0
set spare_sample_step 10.0
set spare_min_share 0.25
set spare_min_width 30.0
set spare_macro_halo $sram_halo
set spare_channel_max 30.0
set spare_line_width 30.0
set spare_dense_units {tracker 2 config 2 despreader 2}
set spare_groups 17
set spare_reach 60.0

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 1.8
set sram_strap_pitch 16.0
set sram_strap_offset 4.0

# routing
set signal_layers Metal2-Metal5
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
set clock_layers Metal3-Metal5
set clock_cluster_size 8
set clock_cluster_diameter 60.0
set clock_tree_options [expr {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne "" ? $::env(CTS_ARGS) : "-max_skew 0.15"}]
set clock_setup_margin 0.0
# The gated branches' trees added about 2,800 um2 of buffers to the lane,
# which took it past 58%. Hold margins of 0.05 ns (0.1 ns before) and 0.03 ns
# in the shift mode give back 1,500 um2; sign-off's hold followed the flow's
# within 0.01 ns in release 1.3.
set hold_margin 0.05

# global route
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_setup_margin 0.0
# With release 1.1's pins, one net of the tracker's steering sum reads 1.57 ns
# short at global route; resizing fixes it, but the repair's closing pass over
# the whole lane then added 653 buffers (0.8% of the area), which took the
# lane's utilization to 58.5%. The repair here changes failing paths alone.
set route_repair_failing_only 1
set antenna_margin 10

# routed repair
set eco_hold_margin 0.05
# setup margin kept by the routed area recovery (eco.tcl)
set recover_setup_margin 0.1

# hold in the shift mode, repaired after the functional mode
set shift_hold_margin 0.03

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# scan
set scan_enable scan_en
set scan_ins {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
# The core clock's few flops (read registers, hold synchronizers) take a
# chain of their own, so that no chain changes clock tree and the lane needs
# no lockup latch.
set scan_chain_clocks {
  {core_clk}
  {lane_clk}
  {lane_clk}
  {lane_clk}
}
set lockup_master sg13g2_dllrq_1
