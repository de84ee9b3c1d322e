set design shc_lane
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

# libraries, with both SRAMs because each outline is worked out from both levels
set lef_files [list \
  $kit_refs/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit_refs/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_refs/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $kit_refs/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
set lib_files [list \
  $kit_refs/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_refs/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]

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
set placed_slack_targets {core_clk -0.43 lane*_clk -0.81}

# scan
set scan_enable scan_en
set scan_ins {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set scan_outs {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
set scan_clock_order {lane_clk core_clk}
set lockup_master sg13g2_dllrq_1
