module pilot_history (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [3:0]         activate,

    input  logic               pilot_read_valid,
    input  logic [1:0]         pilot_read_branch,
    input  logic               pilot_valid,
    input  logic [1:0]         pilot_branch,
    input  logic signed [12:0] pilot_value,

    output logic [3:0][11:0]   weight,

    input  logic               scan_en
);

    logic [3:0][6:0]          position;
    logic [3:0]               wrapped;
    logic [3:0][19:0]         sum;
    logic                     sum_clk;
    logic                     weight_clk;

    // history memory, one value a word
    logic                     memory_en;
    logic                     memory_we;
    logic [8:0]               memory_addr;
    logic [12:0]              memory_wdata;
    logic [31:0]              memory_rdata;
    logic                     memory_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_en <= 1'b0;
            memory_we <= 1'b0;
        end else begin
            memory_en <= pilot_read_valid || pilot_valid;
            memory_we <= pilot_valid;
        end
    end

    clock_gate u_memory_gate (
        .clk         (clk),
        .enable      (pilot_valid || pilot_read_valid),
        .test_enable (scan_en),
        .gated_clk   (memory_clk)
    );

    // the old value is read one cycle before the new one is written to the same address
    always_ff @(posedge memory_clk) begin
        if (pilot_valid) begin
            memory_addr <= {pilot_branch, position[pilot_branch]};
            memory_wdata <= pilot_value;
        end else if (pilot_read_valid) begin
            memory_addr <= {pilot_read_branch, position[pilot_read_branch]};
        end
    end

    sram_1p_512x32 u_memory (
        .clk   (clk),
        .en    (memory_en),
        .we    (memory_we),
        .addr  (memory_addr),
        .wdata ({19'd0, memory_wdata}),
        .rdata (memory_rdata)
    );

    // new value beside the old one
    logic                     store_valid;
    logic [1:0]               store_branch;
    logic signed [12:0]       store_value;
    logic                     old_valid;
    logic [1:0]               old_branch;
    logic signed [12:0]       old_new_value;
    logic signed [12:0]       old_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_valid <= 1'b0;
            old_valid <= 1'b0;
        end else begin
            store_valid <= pilot_valid;
            old_valid <= store_valid;
        end
    end

    always_ff @(posedge clk) begin
        store_branch <= pilot_branch;
        store_value <= pilot_value;
        old_branch <= store_branch;
        old_new_value <= store_value;
        old_value <= memory_rdata[12:0];
    end

    // running sum
    logic signed [19:0]       next_sum;
    logic                     weight_valid;
    logic [1:0]               weight_branch;
    logic signed [19:0]       weight_sum;
    logic signed [12:0]       scaled_sum;

    assign next_sum = $signed(sum[old_branch]) + 20'(old_new_value) - (wrapped[old_branch] ? 20'(old_value) : 20'sd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_valid <= 1'b0;
        end else begin
            weight_valid <= old_valid;
        end
    end

    always_ff @(posedge clk) begin
        weight_branch <= old_branch;
        weight_sum <= next_sum;
    end

    assign scaled_sum = 13'(weight_sum >>> 7);

    // branch state
    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (activate != 4'd0 || old_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= '0;
            wrapped <= '0;
            sum <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (activate[b]) begin
                    position[b] <= '0;
                    wrapped[b] <= 1'b0;
                    sum[b] <= '0;
                end else begin
                    if (old_valid && old_branch == 2'(b)) begin
                        sum[b] <= next_sum;
                        position[b] <= position[b] + 7'd1;
                        if (position[b] == 7'd127) begin
                            wrapped[b] <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (activate != 4'd0 || weight_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (activate[b]) begin
                    weight[b] <= '0;
                end else if (weight_valid && weight_branch == 2'(b)) begin
                    weight[b] <= scaled_sum[12] ? 12'd0 : scaled_sum[11:0];
                end
            end
        end
    end

    // a pilot needs the single port twice, so pilots enter the loop at least two cycles apart;
    // checked from the cycle after rst_n is seen high, as a random start can leave it high
    // at the first edge, before its synchronizer has cleared
    assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> !(pilot_read_valid && pilot_valid));

endmodule
