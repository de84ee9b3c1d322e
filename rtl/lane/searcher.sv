module searcher #(
    parameter int SEARCH_PHASES = 32
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               scan_en,
    input  logic signed [11:0] rotated_i,
    input  logic signed [11:0] rotated_q,
    input  logic [11:0]        rotated_count,
    input  logic               start,
    input  logic [11:0]        window,
    input  logic [3:0]         blocks,
    input  logic [27:0]        threshold,
    output logic               busy,
    output logic               done,
    output logic               found,
    output logic [7:0]         peak_hypothesis,
    output logic [27:0]        peak_energy,
    output logic               lock,
    output logic [11:0]        lock_phase
);

    localparam int Phases = SEARCH_PHASES;
    localparam int Dwells = (256 + Phases - 1) / Phases;
    localparam int Pairs = (Phases + 2) / 2;
    localparam int Taps = 2 * Pairs - 1;
    localparam int BlockSamples = 512;
    localparam int RingWidth = $clog2(Phases);
    localparam logic [10:0] SeedA = 11'h001;
    localparam logic [10:0] SeedB = 11'h7FF;

    typedef enum logic [2:0] {
        Idle,
        Align,
        Fill,
        Block,
        Shift,
        Drain,
        Finish
    } search_state_t;

    function automatic logic [10:0] step_a(input logic [10:0] state);
        return {state[0] ^ state[2], state[10:1]};
    endfunction

    function automatic logic [10:0] step_b(input logic [10:0] state);
        return {state[0] ^ state[2] ^ state[5] ^ state[8], state[10:1]};
    endfunction

    // generator states every 128 chips, so that a search need not wait for chip 0
    function automatic logic [16*22-1:0] checkpoint_table();
        logic [10:0] state_a;
        logic [10:0] state_b;
        logic [16*22-1:0] table_bits;
        state_a = SeedA;
        state_b = SeedB;
        for (int entry = 0; entry < 16; entry++) begin
            table_bits[22 * entry +: 22] = {state_a, state_b};
            for (int chip = 0; chip < 128; chip++) begin
                state_a = step_a(state_a);
                state_b = step_b(state_b);
            end
        end
        return table_bits;
    endfunction

    localparam logic [16*22-1:0] Checkpoints = checkpoint_table();

    function automatic logic signed [11:0] saturate(input logic signed [12:0] value);
        if (value[12] != value[11])
            return value[12] ? -12'sd2048 : 12'sd2047;
        else
            return value[11:0];
    endfunction

    search_state_t      state;
    logic [11:0]        window_start;
    logic [3:0]         block_limit;
    logic [9:0]         step_count;
    logic [3:0]         block_index;
    logic [4:0]         dwell_index;
    logic [8:0]         dwell_base;
    logic               last_block;
    logic               last_dwell;
    logic [11:0]        window_index;
    logic               generator_load;
    logic               generator_freeze;
    logic               accumulate;
    logic [RingWidth-1:0] ring_turn;
    logic [RingWidth-1:0] block_turn;
    logic               block_ready;
    logic               bank_clk;
    logic               search_clk;

    logic [11:0]        generator_index;
    logic [10:0]        generator_a;
    logic [10:0]        generator_b;
    logic [1:0]         generator_code;
    logic [1:0]         code_delay [1:Taps-1];
    logic signed [13:0] sample_sum;
    logic signed [13:0] sample_diff;
    logic signed [13:0] term_sum;
    logic signed [13:0] term_diff;
    logic signed [13:0] term_sum_neg;
    logic signed [13:0] term_diff_neg;
    logic signed [20:0] next_i [Pairs];
    logic signed [20:0] next_q [Pairs];
    logic signed [20:0] last_i [Pairs];
    logic signed [20:0] last_q [Pairs];

    logic               shifting;
    logic [9:0]         shift_index;
    logic [8:0]         shift_hypothesis;
    logic               shift_last;
    logic signed [20:0] previous_i;
    logic signed [20:0] previous_q;
    logic signed [12:0] block_level_i;
    logic signed [12:0] block_level_q;
    logic signed [11:0] level_i;
    logic signed [11:0] level_q;
    logic               level_valid;
    logic               level_last;
    logic [8:0]         level_hypothesis;
    logic [23:0]        energy_term;
    logic               energy_valid;
    logic               energy_last;
    logic [8:0]         energy_hypothesis;
    logic [27:0]        energy [Phases];
    logic [27:0]        energy_sum;

    // sequencer
    assign last_block = block_index == block_limit;
    assign last_dwell = dwell_index == 5'(Dwells - 1);
    assign window_index = rotated_count - window_start;
    assign generator_load = state == Align && window_index[7:0] == 8'd0;
    assign generator_freeze = state == Shift && last_block && step_count < 10'(Phases);
    assign accumulate = state == Block;

    // a block starts on an even sample of the dwell's first hypothesis; later
    // blocks of a dwell start whole ring turns after the first, so that every
    // hypothesis meets its own energy entry again
    assign block_ready = !generator_index[0]
                      && (block_index == 4'd0 ? step_count >= 10'(Phases - 1) : ring_turn == block_turn);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= Idle;
            step_count <= '0;
            ring_turn  <= '0;
            block_turn <= '0;
            busy       <= 1'b0;
            done       <= 1'b0;
            found      <= 1'b0;
            lock       <= 1'b0;
        end else begin
            lock <= 1'b0;
            step_count <= step_count + 10'd1;
            ring_turn <= ring_turn == RingWidth'(Phases - 1) ? '0 : ring_turn + 1'b1;

            case (state)
                Idle:
                    if (start) begin
                        state <= Align;
                        busy  <= 1'b1;
                        done  <= 1'b0;
                        found <= 1'b0;
                    end
                Align:
                    if (generator_load) begin
                        state      <= Fill;
                        step_count <= '0;
                    end
                Fill:
                    if (block_ready) begin
                        state      <= Block;
                        step_count <= '0;
                        if (block_index == 4'd0)
                            block_turn <= ring_turn;
                    end
                Block:
                    if (step_count == 10'(BlockSamples - 1)) begin
                        state      <= Shift;
                        step_count <= '0;
                    end
                Shift:
                    if (step_count == 10'(2 * Pairs - 1)) begin
                        step_count <= '0;
                        if (!last_block || !last_dwell)
                            state <= Fill;
                        else
                            state <= Drain;
                    end
                Drain:
                    if (step_count == 10'd2)
                        state <= Finish;
                default: begin
                    state <= Idle;
                    busy  <= 1'b0;
                    done  <= 1'b1;
                    found <= peak_energy >= threshold;
                    lock  <= peak_energy >= threshold;
                end
            endcase
        end
    end

    // window, block and dwell counts and the peak, loaded at the start, at the
    // end of each block and from the last block's energies
    clock_gate u_search_gate (
        .clk         (clk),
        .enable      (start || state == Shift || (busy && energy_valid && energy_last) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    always_ff @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_start    <= '0;
            block_limit     <= '0;
            block_index     <= '0;
            dwell_index     <= '0;
            dwell_base      <= '0;
            peak_hypothesis <= '0;
            peak_energy     <= '0;
        end else begin
            case (state)
                Idle:
                    if (start) begin
                        window_start    <= window;
                        block_limit     <= blocks;
                        block_index     <= '0;
                        dwell_index     <= '0;
                        dwell_base      <= '0;
                        peak_hypothesis <= '0;
                        peak_energy     <= '0;
                    end
                Shift:
                    if (step_count == 10'(2 * Pairs - 1)) begin
                        if (!last_block) begin
                            block_index <= block_index + 4'd1;
                        end else if (!last_dwell) begin
                            block_index <= '0;
                            dwell_index <= dwell_index + 5'd1;
                            dwell_base  <= dwell_base + 9'(Phases);
                        end
                    end
                default: ;
            endcase

            // peak over the last block of each dwell, lowest hypothesis first
            if (busy && energy_valid && energy_last && !energy_hypothesis[8] && energy_sum > peak_energy) begin
                peak_energy     <= energy_sum;
                peak_hypothesis <= energy_hypothesis[7:0];
            end
        end
    end

    assign lock_phase = window_start + 12'(peak_hypothesis);

    // correlator bank, clocked only during a search and in reset; simulation
    // clears a register on a falling reset or on a clock edge, and a reset that
    // is low from power-up has no falling edge
    clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (busy || !rst_n),
        .test_enable (test_mode),
        .gated_clk   (bank_clk)
    );

    // code of the dwell's first hypothesis; tap k is k samples late
    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            generator_index <= '0;
            generator_a     <= SeedA;
            generator_b     <= SeedB;
            code_delay      <= '{default: '0};
        end else begin
            if (generator_load) begin
                generator_index <= window_index;
                {generator_a, generator_b} <= Checkpoints[22 * window_index[11:8] +: 22];
            end else if (!generator_freeze) begin
                generator_index <= generator_index + 12'd1;
                if (generator_index == 12'hFFF) begin
                    generator_a <= SeedA;
                    generator_b <= SeedB;
                end else if (generator_index[0]) begin
                    generator_a <= step_a(generator_a);
                    generator_b <= step_b(generator_b);
                end
            end
            code_delay[1] <= generator_code;
            for (int tap = 2; tap < Taps; tap++)
                code_delay[tap] <= code_delay[tap - 1];
        end
    end

    assign generator_code = {generator_a[0], generator_b[0]};

    // sample terms for every code value, registered once for the whole bank;
    // they are zero outside a block
    assign sample_sum = 14'(rotated_i) + 14'(rotated_q);
    assign sample_diff = 14'(rotated_i) - 14'(rotated_q);

    always_ff @(posedge bank_clk) begin
        term_sum      <= accumulate ? sample_sum : 14'sd0;
        term_diff     <= accumulate ? sample_diff : 14'sd0;
        term_sum_neg  <= accumulate ? -sample_sum : 14'sd0;
        term_diff_neg <= accumulate ? -sample_diff : 14'sd0;
    end

    // hypotheses 2m and 2m + 1 share half sums over even and odd samples,
    // C(2m) = A(2m) + B(2m) and C(2m + 1) = B(2m) + A(2m + 2), since both
    // samples of a chip carry one code; pair m holds A(2m) and B(2m) in two
    // registers that swap every sample, so that one adder serves both, and
    // after a block they shift out as A0, B0, A2, B2 and neighbours are added
    for (genvar pair = 0; pair < Pairs; pair++) begin : g_pair
        logic [1:0]         code;
        logic signed [13:0] term_i;
        logic signed [13:0] term_q;
        logic signed [20:0] base_i;
        logic signed [20:0] base_q;

        if (pair == 0) begin : g_first
            assign code = generator_code;
        end else begin : g_delayed
            assign code = code_delay[2 * pair];
        end

        always_comb begin
            case (code)
                2'b00: begin
                    term_i = term_sum;
                    term_q = term_diff_neg;
                end
                2'b01: begin
                    term_i = term_diff;
                    term_q = term_sum;
                end
                2'b10: begin
                    term_i = term_diff_neg;
                    term_q = term_sum_neg;
                end
                default: begin
                    term_i = term_sum_neg;
                    term_q = term_diff;
                end
            endcase
        end

        if (pair == Pairs - 1) begin : g_end
            assign base_i = shifting ? '0 : next_i[pair];
            assign base_q = shifting ? '0 : next_q[pair];
        end else begin : g_inner
            assign base_i = shifting ? next_i[pair + 1] : next_i[pair];
            assign base_q = shifting ? next_q[pair + 1] : next_q[pair];
        end

        always_ff @(posedge bank_clk or negedge rst_n) begin
            if (!rst_n) begin
                next_i[pair] <= '0;
                next_q[pair] <= '0;
                last_i[pair] <= '0;
                last_q[pair] <= '0;
            end else begin
                next_i[pair] <= last_i[pair];
                next_q[pair] <= last_q[pair];
                last_i[pair] <= base_i + 21'(term_i);
                last_q[pair] <= base_q + 21'(term_q);
            end
        end
    end

    // readout; the shift trails the state by one cycle, after the block's last term
    assign block_level_i = 13'((22'(previous_i) + 22'(next_i[0])) >>> 9);
    assign block_level_q = 13'((22'(previous_q) + 22'(next_q[0])) >>> 9);

    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            shifting          <= 1'b0;
            shift_index       <= '0;
            shift_hypothesis  <= '0;
            shift_last        <= 1'b0;
            previous_i        <= '0;
            previous_q        <= '0;
            level_i           <= '0;
            level_q           <= '0;
            level_valid       <= 1'b0;
            level_last        <= 1'b0;
            level_hypothesis  <= '0;
            energy_term       <= '0;
            energy_valid      <= 1'b0;
            energy_last       <= 1'b0;
            energy_hypothesis <= '0;
        end else begin
            shifting          <= state == Shift;
            shift_index       <= step_count;
            shift_hypothesis  <= dwell_base + 9'(step_count) - 9'd1;
            shift_last        <= last_block;
            previous_i        <= next_i[0];
            previous_q        <= next_q[0];
            level_i           <= saturate(block_level_i);
            level_q           <= saturate(block_level_q);
            level_valid       <= shifting && shift_index != 10'd0 && shift_index <= 10'(Phases);
            level_last        <= shift_last;
            level_hypothesis  <= shift_hypothesis;
            energy_term       <= 24'(level_i * level_i) + 24'(level_q * level_q);
            energy_valid      <= level_valid;
            energy_last       <= level_last;
            energy_hypothesis <= level_hypothesis;
        end
    end

    // energy of every hypothesis of the dwell, summed over its blocks; the
    // ring turns every cycle and is cleared behind the dwell's last block
    assign energy_sum = energy[0] + (energy_valid ? 28'(energy_term) : 28'd0);

    always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
            energy <= '{default: '0};
        end else begin
            for (int phase = 0; phase < Phases - 1; phase++)
                energy[phase] <= energy[phase + 1];
            energy[Phases - 1] <= (energy_valid && energy_last) ? 28'd0 : energy_sum;
        end
    end

endmodule
