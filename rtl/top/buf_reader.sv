module buf_reader (
    input  logic        clk,
    input  logic        core_rst_pin_n,
    input  logic        lane_rst_pin_n,

    input  logic        read,
    input  logic        peek,
    input  logic        skip,
    output logic        held,
    output logic        hold_clear,
    output logic        lane_locked,
    output logic [10:0] fill,
    output logic        nonempty,
    output logic        near_full,
    output logic        head_valid,
    output logic [7:0]  head_tag,

    output logic        rd_en,
    output logic [9:0]  rd_addr,
    input  logic [7:0]  rd_tag,
    input  logic [10:0] wr_gray,
    output logic [10:0] rd_gray,
    input  logic        locked,

    input  logic        scan_en
);

    logic        hold_n;
    logic        hold;
    logic [4:0]  hold_delay;
    logic [10:0] wr_gray_sync;
    logic [10:0] wr_gray_binary;
    logic [10:0] wr_ptr;
    logic [10:0] rd_ptr;
    logic [2:0]  read_stage;
    logic        read_clk;

    // interface hold
    sync_2ff #(.WIDTH(1)) u_hold_sync (
        .clk      (clk),
        .async_in (core_rst_pin_n & lane_rst_pin_n),
        .sync_out (hold_n)
    );

    assign hold = ~hold_n;

    // the clear waits six edges after the hold, so the lane side is already held when rd_gray drops
    always_ff @(posedge clk) begin
        hold_delay <= {hold_delay[3:0], hold};
    end

    assign hold_clear = hold_delay[4];
    assign held = hold | hold_clear;

    // write pointer
    sync_2ff #(.WIDTH(11)) u_wr_sync (
        .clk      (clk),
        .async_in (wr_gray),
        .sync_out (wr_gray_sync)
    );

    always_comb begin
        for (int i = 0; i < 11; i++) begin
            wr_gray_binary[i] = ^(wr_gray_sync >> i);
        end
    end

    always_ff @(posedge clk) begin
        if (hold_clear) begin
            wr_ptr <= '0;
        end else if (!hold) begin
            wr_ptr <= wr_gray_binary;
        end
    end

    // read pointer
    always_ff @(posedge clk) begin
        if (hold_clear) begin
            rd_ptr <= '0;
            rd_gray <= '0;
        end else begin
            if (read | skip) begin
                rd_ptr <= rd_ptr + 11'd1;
            end
            rd_gray <= rd_ptr ^ (rd_ptr >> 1);
        end
    end

    assign fill = wr_ptr - rd_ptr;
    assign nonempty = wr_ptr != rd_ptr;
    assign near_full = fill >= 11'd1012;

    // read port
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read || peek || read_stage[1]),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge clk) begin
        rd_en <= read | peek;
    end

    always_ff @(posedge read_clk) begin
        if (read | peek) begin
            rd_addr <= rd_ptr[9:0];
        end
    end

    always_ff @(posedge clk) begin
        read_stage <= {read_stage[1:0], rd_en};
    end

    always_ff @(posedge read_clk) begin
        if (read_stage[1]) begin
            head_tag <= rd_tag;
        end
    end

    assign head_valid = read_stage[2];

    // lock level
    sync_2ff #(.WIDTH(1)) u_locked_sync (
        .clk      (clk),
        .async_in (locked),
        .sync_out (lane_locked)
    );

endmodule
