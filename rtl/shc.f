rtl/common/sram_2p_512x32.sv
rtl/common/sram_1p_512x32.sv
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/sine_table.sv
rtl/lane/sample_capture.sv
rtl/lane/derotator.sv
rtl/lane/code_gen.sv
rtl/lane/searcher.sv
rtl/lane/tracker.sv
rtl/lane/despreader.sv
rtl/lane/buf_writer.sv
rtl/lane/buf_read_port.sv
rtl/lane/lane_cfg.sv
rtl/lane/shc_lane.sv
rtl/top/buf_reader.sv
rtl/top/lane_cfg_bridge.sv
rtl/top/cmd_parser.sv
rtl/top/aligner.sv
rtl/top/phase_loop.sv
rtl/top/pilot_history.sv
rtl/top/mrc.sv
rtl/top/slot_stager.sv
rtl/top/shc.sv
