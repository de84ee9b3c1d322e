module despreader (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [11:0] rotated_i,
    input  logic signed [11:0] rotated_q,
    input  logic [11:0]        offset,
    input  logic [1:0]         code_now,
    input  logic [3:0]         chip_sign,
    input  logic [3:0]         symbol_first,
    input  logic [3:0]         symbol_last,
    input  logic [11:0]        slot_sf_codes,
    input  logic [3:0]         sym_shift,
    input  logic [7:0]         current_tag,
    output logic               word_valid,
    output logic               word_first,
    output logic [31:0]        word_data,
    output logic               pilot_ready,
    output logic signed [20:0] pilot_i,
    output logic signed [20:0] pilot_q,
    output logic [2:0]         pilot_sf_code,
    input  logic               scan_en
);

    function automatic logic signed [11:0] saturate(input logic signed [20:0] value);
        if (value > 21'sd2047)
            return 12'sd2047;
        else if (value < -21'sd2048)
            return -12'sd2048;
        else
            return value[11:0];
    endfunction

    logic               prompt;
    logic [3:0]         capture;
    logic signed [13:0] sample_sum;
    logic signed [13:0] sample_diff;
    logic signed [13:0] product_i;
    logic signed [13:0] product_q;
    logic signed [20:0] sum_i [4];
    logic signed [20:0] sum_q [4];
    logic signed [20:0] total_i [4];
    logic signed [20:0] total_q [4];
    logic signed [20:0] held_i [4];
    logic signed [20:0] held_q [4];
    logic [3:0]         pending;
    logic [1:0]         select;
    logic [4:0]         shift;
    logic signed [11:0] scaled_i;
    logic signed [11:0] scaled_q;
    logic               slot_fresh;
    logic [7:0]         slot_tag;
    logic               batch_first;
    logic [7:0]         batch_tag;
    logic [11:0]        batch_sf_codes;
    logic               sum_clk;
    logic               held_clk;

    assign prompt = !offset[0];
    assign capture = prompt ? symbol_last : 4'b0000;

    // prompt sample times the conjugate code
    assign sample_sum = 14'(rotated_i) + 14'(rotated_q);
    assign sample_diff = 14'(rotated_i) - 14'(rotated_q);

    always_comb begin
        case ({prompt, code_now})
            3'b100: begin
                product_i = sample_sum;
                product_q = -sample_diff;
            end
            3'b101: begin
                product_i = sample_diff;
                product_q = sample_sum;
            end
            3'b110: begin
                product_i = -sample_diff;
                product_q = -sample_sum;
            end
            3'b111: begin
                product_i = -sample_sum;
                product_q = sample_diff;
            end
            default: begin
                product_i = 14'sd0;
                product_q = 14'sd0;
            end
        endcase
    end

    // symbol sums per channel; the odd samples add nothing, so the sums hold
    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            logic signed [13:0] term_i;
            logic signed [13:0] term_q;
            term_i = chip_sign[channel] ? -product_i : product_i;
            term_q = chip_sign[channel] ? -product_q : product_q;
            total_i[channel] = (prompt && symbol_first[channel] ? 21'sd0 : sum_i[channel]) + 21'(term_i);
            total_q[channel] = (prompt && symbol_first[channel] ? 21'sd0 : sum_q[channel]) + 21'(term_q);
        end
    end

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (prompt),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        for (int channel = 0; channel < 4; channel++) begin
            sum_i[channel] <= total_i[channel];
            sum_q[channel] <= total_q[channel];
        end
    end

    // symbol ends, and the tags and spreading factors of a batch
    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (|capture || offset == 12'd0),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        for (int channel = 0; channel < 4; channel++) begin
            if (capture[channel]) begin
                held_i[channel] <= total_i[channel];
                held_q[channel] <= total_q[channel];
            end
        end
        if (offset == 12'd0)
            slot_tag <= current_tag;
        if (|capture) begin
            batch_tag      <= slot_tag;
            batch_sf_codes <= slot_sf_codes;
        end
    end

    // symbols that end on one chip leave in channel order
    always_comb begin
        select = 2'd0;
        for (int channel = 3; channel >= 0; channel--)
            if (pending[channel])
                select = 2'(channel);
    end

    assign shift = {2'b00, batch_sf_codes[3 * select +: 3]} + {1'b0, sym_shift};
    assign scaled_i = saturate(held_i[select] >>> shift);
    assign scaled_q = saturate(held_q[select] >>> shift);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending     <= '0;
            batch_first <= 1'b0;
            slot_fresh  <= 1'b0;
            word_valid  <= 1'b0;
            word_first  <= 1'b0;
            pilot_ready <= 1'b0;
        end else begin
            word_valid  <= |pending;
            word_first  <= |pending && batch_first;
            pilot_ready <= capture[0];
            if (|capture) begin
                pending     <= capture;
                batch_first <= slot_fresh;
                slot_fresh  <= 1'b0;
            end else begin
                pending <= pending & ~(4'b0001 << select);
                if (|pending)
                    batch_first <= 1'b0;
                if (offset == 12'd0)
                    slot_fresh <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        word_data <= {scaled_i, scaled_q, batch_tag};
    end

    assign pilot_i = held_i[0];
    assign pilot_q = held_q[0];
    assign pilot_sf_code = batch_sf_codes[2:0];

endmodule
