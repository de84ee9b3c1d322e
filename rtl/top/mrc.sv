module mrc (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [3:0]         out_shift,
    input  logic [3:0][11:0]   weight,

    input  logic               z_present,
    input  logic               z_valid,
    input  logic [1:0]         z_branch,
    input  logic               z_cp_last,
    input  logic               z_slot_last,
    input  logic               z_close,
    input  logic [7:0]         z_tag,
    input  logic signed [12:0] z_i,
    input  logic signed [12:0] z_q,

    output logic               combined_event,
    output logic               combined_valid,
    output logic               combined_slot_end,
    output logic [7:0]         combined_tag,
    output logic [15:0]        combined_i,
    output logic [15:0]        combined_q,

    input  logic               scan_en
);

    function automatic logic [15:0] saturate(input logic signed [26:0] value);
        if (value > 27'sd32767) begin
            return 16'h7fff;
        end else if (value < -27'sd32768) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // weighting
    logic signed [12:0] branch_weight;
    logic signed [24:0] product_i;
    logic signed [24:0] product_q;
    logic               present6;
    logic               valid6;
    logic               event6;
    logic               slot_end6;
    logic [7:0]         tag6;

    assign branch_weight = $signed({1'b0, weight[z_branch]});

    always_ff @(posedge clk) begin
        product_i <= z_i * branch_weight;
        product_q <= z_q * branch_weight;
        valid6 <= z_valid;
        event6 <= z_cp_last || z_close;
        slot_end6 <= z_slot_last || z_close;
        tag6 <= z_tag;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present6 <= 1'b0;
        end else begin
            present6 <= z_present;
        end
    end

    // sum over the branches of a combining point
    logic signed [26:0] sum_i;
    logic signed [26:0] sum_q;
    logic               fresh;
    logic               any_valid;
    logic               event7;
    logic               slot_end7;
    logic [7:0]         tag7;
    logic               sum_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh <= 1'b1;
            event7 <= 1'b0;
        end else begin
            event7 <= present6 && event6;
            if (present6) begin
                fresh <= event6;
            end
        end
    end

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (present6),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        if (present6) begin
            sum_i <= (fresh ? 27'sd0 : sum_i) + (valid6 ? 27'(product_i) : 27'sd0);
            sum_q <= (fresh ? 27'sd0 : sum_q) + (valid6 ? 27'(product_q) : 27'sd0);
            any_valid <= (!fresh && any_valid) || valid6;
            slot_end7 <= slot_end6;
            tag7 <= tag6;
        end
    end

    // output scaling
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combined_event <= 1'b0;
        end else begin
            combined_event <= event7;
        end
    end

    always_ff @(posedge clk) begin
        combined_valid <= any_valid;
        combined_slot_end <= slot_end7;
        combined_tag <= tag7;
        combined_i <= saturate(sum_i >>> out_shift);
        combined_q <= saturate(sum_q >>> out_shift);
    end

endmodule
