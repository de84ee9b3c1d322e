module shc_xcheck_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime RESET_LENGTH = 200.0;
    localparam realtime WATCH = 3000.0;

    logic             core_clk = 1'b0;
    logic             scan_clk = 1'b0;
    logic [3:0]       lane_clk = '0;
    logic             reset_n;
    logic [3:0][23:0] steer;
    logic             cmd_ready;
    logic             rsp_valid;
    logic             axis_tlast;
    logic             axis_tvalid;
    bit               watching = 1'b0;
    int               misses [string];
    realtime          first_miss [string];
    logic [31:0]      first_value [string];

    always #4.3475 core_clk = ~core_clk;
    always #20 scan_clk = ~scan_clk;

    // lane clocks at their own phases
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
        initial begin
            #(1.7 + 3.1 * lane);
            forever #8.1375 lane_clk[lane] = ~lane_clk[lane];
        end
    end

    shc dut (
        .lane0_clk      (lane_clk[0]),
        .lane1_clk      (lane_clk[1]),
        .lane2_clk      (lane_clk[2]),
        .lane3_clk      (lane_clk[3]),
        .lane0_rst_n    (reset_n),
        .lane1_rst_n    (reset_n),
        .lane2_rst_n    (reset_n),
        .lane3_rst_n    (reset_n),
        .lane0_sample_i (10'd0),
        .lane0_sample_q (10'd0),
        .lane1_sample_i (10'd0),
        .lane1_sample_q (10'd0),
        .lane2_sample_i (10'd0),
        .lane2_sample_q (10'd0),
        .lane3_sample_i (10'd0),
        .lane3_sample_q (10'd0),
        .lane0_steer    (steer[0]),
        .lane1_steer    (steer[1]),
        .lane2_steer    (steer[2]),
        .lane3_steer    (steer[3]),
        .lane0_scan_in  (4'd0),
        .lane0_scan_out (),
        .lane1_scan_in  (4'd0),
        .lane1_scan_out (),
        .lane2_scan_in  (4'd0),
        .lane2_scan_out (),
        .lane3_scan_in  (4'd0),
        .lane3_scan_out (),
        .cmd_data       (32'd0),
        .cmd_valid      (1'b0),
        .cmd_ready      (cmd_ready),
        .rsp_data       (),
        .rsp_valid      (rsp_valid),
        .rsp_ready      (1'b1),
        .axis_tdata     (),
        .axis_tuser     (),
        .axis_tlast     (axis_tlast),
        .axis_tvalid    (axis_tvalid),
        .axis_tready    (1'b1),
        .core_clk       (core_clk),
        .core_rst_n     (reset_n),
        .scan_clk       (scan_clk),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (4'd0),
        .scan_out       ()
    );

    // reset from time zero, since an unknown reset would take the RTL's
    // functional branch and clear registers that have no reset of their own
    initial begin
        reset_n = 1'b0;
        #(RESET_LENGTH);
        watching = 1'b1;
        reset_n = 1'b1;
        #(WATCH);
        foreach (misses[name]) begin
            $display("%0.3f ns: %s = %h, unknown or wrong at %0d checks from then on", first_miss[name], name, first_value[name], misses[name]);
        end
        if (misses.num() > 0) begin
            $error("four-state reset check: %0d control outputs unknown or wrong after reset", misses.num());
        end else begin
            $display("four-state reset check: every control output known for %0.0f ns from the end of reset", WATCH);
        end
        $finish;
    end

    function automatic void expect_value(string name, logic [31:0] value, logic [31:0] reset_value, bit known_only);
        if ($isunknown(value) || (!known_only && value !== reset_value)) begin
            if (!misses.exists(name)) begin
                misses[name] = 0;
                first_miss[name] = $realtime;
                first_value[name] = value;
            end
            misses[name]++;
        end
    endfunction

    always @(negedge core_clk or negedge lane_clk[0] or negedge lane_clk[1] or negedge lane_clk[2] or negedge lane_clk[3]) begin
        if (watching) begin
            expect_value("cmd_ready", 32'(cmd_ready), 32'd0, 1'b1);
            expect_value("rsp_valid", 32'(rsp_valid), 32'd0, 1'b0);
            expect_value("axis_tvalid", 32'(axis_tvalid), 32'd0, 1'b0);
            expect_value("axis_tlast", 32'(axis_tlast), 32'd0, 1'b1);
            for (int lane = 0; lane < 4; lane++) begin
                expect_value($sformatf("lane%0d_steer", lane), 32'(steer[lane]), 32'd0, 1'b0);
            end
        end
    end

endmodule
