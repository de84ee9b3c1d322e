module shc_lane_scan_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic       scan_clock = 1'b0;
    logic [3:0] chain_in;
    logic [3:0] chain_out;

    always #20 scan_clock = ~scan_clock;

    // the top's clock muxes give the lane scan_clk on both clock pins in shift
    shc_lane dut (
        .lane_clk   (scan_clock),
        .lane_rst_n (1'b1),
        .sample_i   (10'd0),
        .sample_q   (10'd0),
        .steer      (),
        .scan_in    (chain_in),
        .scan_out   (chain_out),
        .core_clk   (scan_clock),
        .core_rst_n (1'b1),
        .rd_en      (1'b0),
        .rd_addr    (10'd0),
        .rd_data    (),
        .wr_gray    (),
        .rd_gray    (11'd0),
        .cfg_req    (1'b0),
        .cfg_we     (1'b0),
        .cfg_addr   (8'd0),
        .cfg_wdata  (32'd0),
        .cfg_ack    (),
        .cfg_rdata  (),
        .locked     (),
        .scan_en    (1'b1),
        .test_mode  (1'b1)
    );

    chain_flusher #(.CHAINS(4)) u_flusher (
        .scan_clock (scan_clock),
        .chain_in   (chain_in),
        .chain_out  (chain_out)
    );

endmodule
