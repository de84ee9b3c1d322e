module code_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] count,
    input  logic [11:0] code_phase,
    input  logic [15:0] order,
    input  logic [23:0] codes,
    output logic [11:0] offset,
    output logic [1:0]  code_now,
    output logic [1:0]  code_next,
    output logic [3:0]  chip_sign,
    output logic [3:0]  symbol_first,
    output logic [3:0]  symbol_last,
    output logic [11:0] slot_sf_codes,
    input  logic        scan_en
);

    localparam logic [10:0] SeedA = 11'h001;
    localparam logic [10:0] SeedB = 11'h7FF;
    localparam logic [1:0]  SeedCode = {SeedA[0], SeedB[0]};

    function automatic logic [10:0] step_a(input logic [10:0] state);
        return {state[0] ^ state[2], state[10:1]};
    endfunction

    function automatic logic [10:0] step_b(input logic [10:0] state);
        return {state[0] ^ state[2] ^ state[5] ^ state[8], state[10:1]};
    endfunction

    // bit reverse of the low 4 + sf_code bits, as a mask on the chip index
    function automatic logic [7:0] code_mask(input logic [7:0] index, input logic [2:0] sf_code);
        logic [7:0] reversed;
        for (int bit_index = 0; bit_index < 8; bit_index++)
            reversed[bit_index] = index[7 - bit_index];
        return reversed >> (3'd4 - sf_code);
    endfunction

    logic [11:0] next_offset;
    logic [7:0]  next_chip;
    logic [10:0] lfsr_a;
    logic [10:0] lfsr_b;
    logic [3:0]  slot_enables;
    logic [7:0]  slot_masks [4];
    logic [3:0]  next_sign;
    logic [3:0]  next_first;
    logic [3:0]  next_last;
    logic        slot_clk;

    assign next_offset = count - code_phase;
    assign next_chip = next_offset[8:1];

    // chip position within each channel's symbol
    always_comb begin
        for (int channel = 0; channel < 4; channel++) begin
            logic [7:0] symbol_mask;
            symbol_mask = 8'hFF >> (3'd4 - slot_sf_codes[3 * channel +: 3]);
            next_sign[channel] = ^(next_chip & slot_masks[channel]);
            next_first[channel] = (next_chip & symbol_mask) == 8'd0;
            next_last[channel] = slot_enables[channel] && (next_chip | ~symbol_mask) == 8'hFF;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset       <= '0;
            code_now     <= SeedCode;
            lfsr_a       <= SeedA;
            lfsr_b       <= SeedB;
            chip_sign    <= '0;
            symbol_first <= '0;
            symbol_last  <= '0;
        end else begin
            offset       <= next_offset;
            chip_sign    <= next_sign;
            symbol_first <= next_first;
            symbol_last  <= next_last;

            // both codes restart at chip 0 of every slot
            if (next_offset == 12'd0) begin
                code_now <= SeedCode;
                lfsr_a   <= step_a(SeedA);
                lfsr_b   <= step_b(SeedB);
            end else if (!next_offset[0]) begin
                code_now <= {lfsr_a[0], lfsr_b[0]};
                lfsr_a   <= step_a(lfsr_a);
                lfsr_b   <= step_b(lfsr_b);
            end
        end
    end

    // order of the slot, taken at its first sample
    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (next_offset == 12'd0 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_enables  <= 4'b0001;
            slot_sf_codes <= '0;
            slot_masks    <= '{default: '0};
        end else if (next_offset == 12'd0) begin
            slot_enables  <= order[3:0];
            slot_sf_codes <= order[15:4];
            slot_masks[0] <= '0;
            for (int channel = 1; channel < 4; channel++)
                slot_masks[channel] <= code_mask(codes[8 * (channel - 1) +: 8], order[4 + 3 * channel +: 3]);
        end
    end

    // the chip after the last of a slot is chip 0 of the next slot
    assign code_next = (offset[11:1] == 11'h7FF) ? SeedCode : {lfsr_a[0], lfsr_b[0]};

endmodule
