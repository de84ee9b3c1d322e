module shc_lane_xcheck_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam realtime RESET_LENGTH = 200.0;
    localparam realtime WATCH = 3000.0;

    logic        lane_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        reset_n;
    logic [23:0] steer;
    logic [10:0] wr_gray;
    logic        cfg_ack;
    logic        locked;
    bit          watching = 1'b0;
    int          misses [string];
    realtime     first_miss [string];
    logic [31:0] first_value [string];

    always #8.1375 lane_clk = ~lane_clk;
    always #4.3475 core_clk = ~core_clk;

    shc_lane dut (
        .lane_clk   (lane_clk),
        .lane_rst_n (reset_n),
        .sample_i   (10'd0),
        .sample_q   (10'd0),
        .steer      (steer),
        .scan_in    (4'd0),
        .scan_out   (),
        .core_clk   (core_clk),
        .core_rst_n (reset_n),
        .rd_en      (1'b0),
        .rd_addr    (10'd0),
        .rd_data    (),
        .wr_gray    (wr_gray),
        .rd_gray    (11'd0),
        .cfg_req    (1'b0),
        .cfg_we     (1'b0),
        .cfg_addr   (8'd0),
        .cfg_wdata  (32'd0),
        .cfg_ack    (cfg_ack),
        .cfg_rdata  (),
        .locked     (locked),
        .scan_en    (1'b0),
        .test_mode  (1'b0)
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

    always @(negedge lane_clk or negedge core_clk) begin
        if (watching) begin
            expect_value("steer", 32'(steer), 32'd0, 1'b0);
            expect_value("wr_gray", 32'(wr_gray), 32'd0, 1'b0);
            expect_value("locked", 32'(locked), 32'd0, 1'b0);
            expect_value("cfg_ack", 32'(cfg_ack), 32'd0, 1'b1);
        end
    end

endmodule
