module shc_scan_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic        scan_clock = 1'b0;
    logic [19:0] chain_in;
    logic [19:0] chain_out;

    always #20 scan_clock = ~scan_clock;

    // Chains 0 to 3 are the top's own, and 4 + 4N + k is lane N's chain k.
    // The functional clocks stay low, since test mode selects scan_clk at
    // every root.
    shc dut (
        .lane0_clk      (1'b0),
        .lane1_clk      (1'b0),
        .lane2_clk      (1'b0),
        .lane3_clk      (1'b0),
        .lane0_rst_n    (1'b1),
        .lane1_rst_n    (1'b1),
        .lane2_rst_n    (1'b1),
        .lane3_rst_n    (1'b1),
        .lane0_sample_i (10'd0),
        .lane0_sample_q (10'd0),
        .lane1_sample_i (10'd0),
        .lane1_sample_q (10'd0),
        .lane2_sample_i (10'd0),
        .lane2_sample_q (10'd0),
        .lane3_sample_i (10'd0),
        .lane3_sample_q (10'd0),
        .lane0_steer    (),
        .lane1_steer    (),
        .lane2_steer    (),
        .lane3_steer    (),
        .lane0_scan_in  (chain_in[7:4]),
        .lane0_scan_out (chain_out[7:4]),
        .lane1_scan_in  (chain_in[11:8]),
        .lane1_scan_out (chain_out[11:8]),
        .lane2_scan_in  (chain_in[15:12]),
        .lane2_scan_out (chain_out[15:12]),
        .lane3_scan_in  (chain_in[19:16]),
        .lane3_scan_out (chain_out[19:16]),
        .cmd_data       (32'd0),
        .cmd_valid      (1'b0),
        .cmd_ready      (),
        .rsp_data       (),
        .rsp_valid      (),
        .rsp_ready      (1'b0),
        .axis_tdata     (),
        .axis_tuser     (),
        .axis_tlast     (),
        .axis_tvalid    (),
        .axis_tready    (1'b0),
        .core_clk       (1'b0),
        .core_rst_n     (1'b1),
        .scan_clk       (scan_clock),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (chain_in[3:0]),
        .scan_out       (chain_out[3:0])
    );

    chain_flusher #(.CHAINS(20)) u_flusher (
        .scan_clock (scan_clock),
        .chain_in   (chain_in),
        .chain_out  (chain_out)
    );

endmodule
