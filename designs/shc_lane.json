{
  "top": "shc_lane",
  "files": [
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/clock_gate.sv",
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
    "rtl/lane/shc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "lane_clk", "period_ns": 16.275, "target_ns": 16.275}
  ],
  "reset": {"port": "lane_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "core_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "shc_tb",
    "files": [
      "rtl/common/sram_1p_512x32.sv",
      "rtl/common/clock_mux.sv",
      "rtl/top/buf_reader.sv",
      "rtl/top/lane_cfg_bridge.sv",
      "rtl/top/cmd_parser.sv",
      "rtl/top/aligner.sv",
      "rtl/top/phase_loop.sv",
      "rtl/top/pilot_history.sv",
      "rtl/top/mrc.sv",
      "rtl/top/slot_stager.sv",
      "rtl/top/shc.sv",
      "tb/case_params.sv",
      "tb/lane_source.sv",
      "tb/stream_monitor.sv",
      "tb/shc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "instance": "dut.u_lane0",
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
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/shc_lane_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
