rtl/common/sram_2p_512x32.sv
rtl/common/clock_gate.sv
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
