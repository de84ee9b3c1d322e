module tracker (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [11:0] rotated_i,
    input  logic signed [11:0] rotated_q,
    input  logic [11:0]        offset,
    input  logic [1:0]         code_now,
    input  logic [1:0]         code_next,
    input  logic               pilot_first,
    input  logic               pilot_last,
    input  logic               pilot_ready,
    input  logic signed [20:0] pilot_i,
    input  logic signed [20:0] pilot_q,
    input  logic [2:0]         pilot_sf_code,
    input  logic               slot_run,
    input  logic [23:0]        steer_base,
    input  logic [4:0]         code_shift,
    input  logic [4:0]         freq_shift,
    input  logic [12:0]        lock_threshold,
    input  logic               lock_mode,
    output logic [23:0]        steer,
    output logic               lock_lost,
    input  logic               scan_en
);

    localparam int MissLimit = 16;
    // coherence test: windows of 16 pairs of successive pilot symbols
    localparam logic [3:0] PairLast = 4'd15;

    // steps after the pilot's late sample
    localparam logic [4:0] StepCode = 5'd1;
    localparam logic [4:0] StepCrossLast = 5'd13;
    localparam logic [4:0] StepFreq = 5'd14;
    localparam logic [4:0] StepSteerCode = 5'd15;
    localparam logic [4:0] StepSteer = 5'd16;

    // odd sample times the conjugate code, pilot channel sign +1
    function automatic logic signed [27:0] despread(input logic odd, input logic [1:0] code,
                                                    input logic signed [13:0] sum,
                                                    input logic signed [13:0] diff);
        case ({odd, code})
            3'b100:  return {sum, -diff};
            3'b101:  return {diff, sum};
            3'b110:  return {-diff, -sum};
            3'b111:  return {-sum, diff};
            default: return '0;
        endcase
    endfunction

    function automatic logic [21:0] magnitude(input logic signed [20:0] value_i, input logic signed [20:0] value_q);
        logic [20:0] abs_i;
        logic [20:0] abs_q;
        abs_i = value_i[20] ? 21'(-value_i) : 21'(value_i);
        abs_q = value_q[20] ? 21'(-value_q) : 21'(value_q);
        return 22'(abs_i) + 22'(abs_q);
    endfunction

    logic               odd;
    logic signed [13:0] sample_sum;
    logic signed [13:0] sample_diff;
    logic signed [13:0] late_i;
    logic signed [13:0] late_q;
    logic signed [13:0] early_i;
    logic signed [13:0] early_q;
    logic signed [20:0] late_sum_i;
    logic signed [20:0] late_sum_q;
    logic signed [20:0] early_sum_i;
    logic signed [20:0] early_sum_q;
    logic signed [20:0] late_total_i;
    logic signed [20:0] late_total_q;
    logic [21:0]        early_magnitude;
    logic [4:0]         pilot_shift;
    logic signed [12:0] prompt_i;
    logic signed [12:0] prompt_q;
    logic signed [12:0] previous_i;
    logic signed [12:0] previous_q;
    logic               have_previous;
    logic [13:0]        prompt_magnitude;
    logic               weak_pilot;
    logic [4:0]         misses;
    logic               lose;
    logic [4:0]         pilot_step;
    logic               crossing;
    logic signed [12:0] cross_a;
    logic signed [12:0] cross_b;
    logic signed [13:0] cross_term;
    logic signed [15:0] cross_sum;
    logic signed [15:0] cross_high;
    logic [12:0]        cross_low;
    logic signed [31:0] code_acc;
    logic signed [31:0] freq_acc;
    logic signed [31:0] shift_source;
    logic [4:0]         shift_amount;
    logic [23:0]        shifted;
    logic [23:0]        steer_partial;
    logic               tracking;
    logic [13:0]        previous_magnitude;
    logic signed [13:0] pair_i;
    logic signed [13:0] pair_q;
    logic [14:0]        pair_magnitude;
    logic [14:0]        single_magnitude;
    logic [18:0]        pair_total;
    logic [18:0]        single_total;
    logic               incoherent;
    logic [3:0]         pair_count;
    logic [18:0]        pair_acc;
    logic [18:0]        single_acc;
    logic [1:0]         weak_windows;
    logic               window_end;
    logic               sum_clk;
    logic               magnitude_clk;
    logic               cross_clk;
    logic               loop_clk;

    assign odd = offset[0];
    assign sample_sum = 14'(rotated_i) + 14'(rotated_q);
    assign sample_diff = 14'(rotated_i) - 14'(rotated_q);
    assign {late_i, late_q} = despread(odd, code_now, sample_sum, sample_diff);
    assign {early_i, early_q} = despread(odd, code_next, sample_sum, sample_diff);
    assign late_total_i = (odd && pilot_first ? 21'sd0 : late_sum_i) + 21'(late_i);
    assign late_total_q = (odd && pilot_first ? 21'sd0 : late_sum_q) + 21'(late_q);

    // early and late sums; the even samples add nothing, so the sums hold,
    // and the late sum keeps the pilot's total until the next late sample
    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (odd),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        late_sum_i  <= late_total_i;
        late_sum_q  <= late_total_q;
        early_sum_i <= (odd && pilot_last ? 21'sd0 : early_sum_i) + 21'(early_i);
        early_sum_q <= (odd && pilot_last ? 21'sd0 : early_sum_q) + 21'(early_q);
    end

    clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (odd && pilot_last),
        .test_enable (scan_en),
        .gated_clk   (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
        if (odd && pilot_last)
            early_magnitude <= magnitude(early_sum_i, early_sum_q);
    end

    // pilot symbol scaled to 13 bits, also the multiplier of the cross product
    assign pilot_shift = 5'd4 + 5'(pilot_sf_code);
    assign prompt_magnitude = (prompt_i[12] ? -14'(prompt_i) : 14'(prompt_i))
                            + (prompt_q[12] ? -14'(prompt_q) : 14'(prompt_q));
    assign weak_pilot = prompt_magnitude < 14'(lock_threshold);

    // coherence test: a window is weak when 8 * sum(mag(previous + p)) is
    // below 7 * sum(mag(previous) + mag(p)) over its 16 pairs, and the lane
    // loses lock at the end of the third weak window in a row
    assign previous_magnitude = (previous_i[12] ? -14'(previous_i) : 14'(previous_i))
                              + (previous_q[12] ? -14'(previous_q) : 14'(previous_q));
    assign pair_i = 14'(previous_i) + 14'(prompt_i);
    assign pair_q = 14'(previous_q) + 14'(prompt_q);
    assign pair_magnitude = (pair_i[13] ? -15'(pair_i) : 15'(pair_i))
                          + (pair_q[13] ? -15'(pair_q) : 15'(pair_q));
    assign single_magnitude = 15'(previous_magnitude) + 15'(prompt_magnitude);
    assign pair_total = pair_acc + 19'(pair_magnitude);
    assign single_total = single_acc + 19'(single_magnitude);
    assign incoherent = {pair_total, 3'd0} < {single_total, 3'd0} - 22'(single_total);
    assign window_end = have_previous && pair_count == PairLast;

    // previous_i * prompt_q - previous_q * prompt_i, one multiplier bit per
    // step from the lowest; the prompt words rotate back in 13 steps
    assign crossing = pilot_step != 5'd0 && pilot_step <= StepCrossLast;
    assign cross_a = prompt_q[0] ? previous_i : 13'sd0;
    assign cross_b = prompt_i[0] ? previous_q : 13'sd0;
    assign cross_term = pilot_step == StepCrossLast ? 14'(cross_b) - 14'(cross_a) : 14'(cross_a) - 14'(cross_b);
    assign cross_sum = cross_high + 16'(cross_term);

    clock_gate u_cross_gate (
        .clk         (clk),
        .enable      (pilot_ready || crossing),
        .test_enable (scan_en),
        .gated_clk   (cross_clk)
    );

    always_ff @(posedge cross_clk) begin
        if (pilot_ready) begin
            prompt_i   <= 13'(pilot_i >>> pilot_shift);
            prompt_q   <= 13'(pilot_q >>> pilot_shift);
            cross_high <= '0;
        end else if (crossing) begin
            prompt_i   <= {prompt_i[0], prompt_i[12:1]};
            prompt_q   <= {prompt_q[0], prompt_q[12:1]};
            cross_high <= cross_sum >>> 1;
            cross_low  <= {cross_sum[0], cross_low[12:1]};
        end
    end

    // one shifter for both loop terms of the steering word
    assign shift_source = pilot_step == StepSteerCode ? code_acc : freq_acc;
    assign shift_amount = pilot_step == StepSteerCode ? code_shift : freq_shift;
    assign shifted = 24'(shift_source >>> shift_amount);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_step <= '0;
            tracking   <= 1'b0;
            lock_lost  <= 1'b0;
            steer      <= '0;
        end else begin
            if (pilot_ready && tracking)
                pilot_step <= 5'd1;
            else if (pilot_step == StepSteer)
                pilot_step <= 5'd0;
            else if (pilot_step != 5'd0)
                pilot_step <= pilot_step + 5'd1;

            lock_lost <= pilot_step == StepSteer && lose;

            if (offset == 12'd0)
                tracking <= slot_run;
            if (pilot_step == StepSteer && lose)
                tracking <= 1'b0;

            // a pilot in flight still steers once after tracking stops
            if (pilot_step == StepSteer)
                steer <= steer_partial + shifted;
            else if (!tracking && pilot_step == 5'd0)
                steer <= steer_base;
        end
    end

    // loop state, loaded at three steps of each pilot and at the first tracked slot
    clock_gate u_loop_gate (
        .clk         (clk),
        .enable      (pilot_step == StepCode || pilot_step == StepFreq || pilot_step == StepSteerCode
                      || (offset == 12'd0 && slot_run && !tracking) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (loop_clk)
    );

    always_ff @(posedge loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_acc      <= '0;
            freq_acc      <= '0;
            previous_i    <= '0;
            previous_q    <= '0;
            have_previous <= 1'b0;
            misses        <= '0;
            lose          <= 1'b0;
            pair_count    <= '0;
            pair_acc      <= '0;
            single_acc    <= '0;
            weak_windows  <= '0;
            steer_partial <= '0;
        end else begin
            if (pilot_step == StepCode) begin
                code_acc <= code_acc + 32'(early_magnitude) - 32'(magnitude(late_sum_i, late_sum_q));
                misses   <= weak_pilot ? misses + 5'd1 : 5'd0;
                lose     <= weak_pilot && misses == 5'(MissLimit - 1)
                         || !lock_mode && window_end && incoherent && weak_windows == 2'd2;
                if (have_previous) begin
                    pair_count <= pair_count + 4'd1;
                    pair_acc   <= window_end ? 19'd0 : pair_total;
                    single_acc <= window_end ? 19'd0 : single_total;
                end
                // weak windows in a row before this one, counted up to two
                if (window_end)
                    weak_windows <= !incoherent ? 2'd0 : weak_windows == 2'd2 ? 2'd2 : weak_windows + 2'd1;
            end
            if (pilot_step == StepFreq) begin
                if (have_previous)
                    freq_acc <= freq_acc + 32'($signed({cross_high, cross_low}));
                previous_i    <= prompt_i;
                previous_q    <= prompt_q;
                have_previous <= 1'b1;
            end
            if (pilot_step == StepSteerCode)
                steer_partial <= steer_base + shifted;

            // loops restart with the first tracked slot
            if (offset == 12'd0) begin
                if (slot_run && !tracking) begin
                    code_acc      <= '0;
                    freq_acc      <= '0;
                    misses        <= '0;
                    have_previous <= 1'b0;
                    pair_count    <= '0;
                    pair_acc      <= '0;
                    single_acc    <= '0;
                    weak_windows  <= '0;
                end
            end
        end
    end

endmodule
