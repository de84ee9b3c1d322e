{
  "top": "shc",
  "files": [
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sram_1p_512x32.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sine_table.sv",
    "rtl/lane/sample_capture.sv",
    "rtl/lane/derotator.sv",
    "rtl/lane/code_gen.sv",
    "rtl/lane/searcher.sv",
    "rtl/lane/tracker.sv",
    "rtl/lane/despreader.sv",
    "rtl/lane/buf_writer.sv",
    "rtl/lane/buf_read_port.sv",
    "rtl/lane/lane_cfg.sv",
    "rtl/lane/shc_lane.sv",
    "rtl/top/buf_reader.sv",
    "rtl/top/lane_cfg_bridge.sv",
    "rtl/top/cmd_parser.sv",
    "rtl/top/aligner.sv",
    "rtl/top/phase_loop.sv",
    "rtl/top/pilot_history.sv",
    "rtl/top/mrc.sv",
    "rtl/top/slot_stager.sv",
    "rtl/top/shc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "lane0_clk", "period_ns": 16.275, "target_ns": 16.275},
    {"port": "lane1_clk", "period_ns": 16.275, "target_ns": 16.275},
    {"port": "lane2_clk", "period_ns": 16.275, "target_ns": 16.275},
    {"port": "lane3_clk", "period_ns": 16.275, "target_ns": 16.275}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "shc_tb",
    "files": ["tb/case_params.sv", "tb/lane_source.sv", "tb/stream_monitor.sv", "tb/shc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=ppm_delay",
      "+test=acquire",
      "+test=config",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_min",
      "+test=backpressure",
      "+test=reconfig",
      "+test=join",
      "+test=lock_loss",
      "+test=steer_loop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shc_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "shc_lane"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/shc_func.sdc"]},
  "goal": {"figure": "bench_combined_msym_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
