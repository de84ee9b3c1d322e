module aligner (
    input  logic            clk,
    input  logic            rst_n,

    input  logic [3:0]      held,
    input  logic [3:0]      lane_locked,
    input  logic [3:0]      nonempty,
    input  logic [3:0]      near_full,
    input  logic [3:0]      head_valid,
    input  logic [3:0][7:0] head_tag,
    input  logic [7:0]      read_tag,
    output logic [3:0]      read,
    output logic [3:0]      peek,
    output logic [3:0]      skip,

    input  logic [3:0]      join_request,
    input  logic [7:0]      join_tag,
    input  logic [3:0]      stop_request,
    input  logic            order_immediate,
    input  logic            order_arm,
    input  logic [15:0]     order_value,
    input  logic [7:0]      order_tag,
    input  logic [1:0]      credit_return,

    output logic            combining,
    output logic [7:0]      cp_tag,
    output logic [8:0]      cp_index,
    output logic [3:0]      active,
    output logic [3:0]      joining,
    output logic [15:0]     order,
    output logic [19:0]     event_set,
    output logic [3:0]      activate,

    output logic            issue_valid,
    output logic [1:0]      issue_branch,
    output logic            issue_pilot,
    output logic [1:0]      fetch_branch,

    output logic            entry_present,
    output logic            entry_valid,
    output logic [1:0]      entry_branch,
    output logic            entry_pilot,
    output logic            entry_cp_last,
    output logic            entry_slot_last,
    output logic            entry_close,
    output logic [7:0]      entry_tag,

    input  logic            scan_en
);

    function automatic logic ahead(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] distance;
        distance = a - b;
        return distance != 8'd0 && !distance[7];
    endfunction

    function automatic logic emits(input logic [6:0] group, input logic [2:0] sf_code);
        logic [6:0] low_ones;
        low_ones = 7'((8'd1 << sf_code) - 8'd1);
        return (group & low_ones) == low_ones;
    endfunction

    function automatic logic [1:0] lowest(input logic [3:0] mask);
        logic [1:0] index;
        index = 2'd0;
        for (int i = 3; i >= 0; i--) begin
            if (mask[i]) begin
                index = 2'(i);
            end
        end
        return index;
    endfunction

    // branch state
    logic [3:0][7:0] start_tag;
    logic [3:0]      arrived;
    logic [3:0]      peek_busy;
    logic [3:0][2:0] pilot_wait;
    logic            pilot_issued;
    logic            start_tag_clk;
    logic            pilot_wait_clk;

    // combining point and schedule
    logic [15:0]     pending_order;
    logic [7:0]      pending_tag;
    logic            pending_valid;
    logic [6:0]      group;
    logic [1:0]      channel;
    logic            position_valid;
    logic            slot_open;
    logic [1:0]      credits;
    logic            point_clk;
    logic            order_clk;

    // combining point being issued
    logic [3:0]      issue_mask;
    logic            issue_cp_pilot;
    logic            issue_cp_slot_last;
    logic [7:0]      issue_cp_tag;

    // entry pipeline, stages 0 to 3
    logic [3:0]      stage_present;
    logic [3:0]      stage_valid;
    logic [3:0][1:0] stage_branch;
    logic [3:0]      stage_pilot;
    logic [3:0]      stage_cp_last;
    logic [3:0]      stage_slot_last;
    logic [3:0]      stage_close;
    logic [3:0][7:0] stage_tag;

    // schedule of the active order
    logic [3:0]      channel_enable;
    logic [3:0][2:0] channel_sf;
    logic [2:0]      min_sf;
    logic [6:0]      group_step;
    logic [6:0]      next_group;
    logic [3:0]      later_emit;
    logic [3:0]      first_emit;
    logic            later_exists;
    logic [1:0]      later_channel;
    logic [1:0]      first_channel;
    logic            slot_last_now;
    logic            pending_due;

    always_comb begin
        channel_enable = order[3:0];
        for (int c = 0; c < 4; c++) begin
            channel_sf[c] = order[3*c+4 +: 3];
        end
        min_sf = channel_sf[0];
        for (int c = 1; c < 4; c++) begin
            if (channel_enable[c] && channel_sf[c] < min_sf) begin
                min_sf = channel_sf[c];
            end
        end
        group_step = 7'((8'd1 << min_sf));
        next_group = (position_valid ? group : 7'h7f) + group_step;
        for (int c = 0; c < 4; c++) begin
            later_emit[c] = position_valid && channel_enable[c] && emits(group, channel_sf[c]) && 2'(c) > channel;
            first_emit[c] = channel_enable[c] && emits(next_group, channel_sf[c]);
        end
        later_exists = |later_emit;
        later_channel = lowest(later_emit);
        first_channel = lowest(first_emit);
        slot_last_now = group == 7'd127 && !later_exists;
    end

    assign pending_due = pending_valid && !ahead(pending_tag, cp_tag);

    // branch conditions
    logic [3:0] member;
    logic [3:0] lock_lost;
    logic [3:0] gap;
    logic [3:0] starved;
    logic [3:0] waiting;
    logic [3:0] ready_to_join;
    logic [3:0] pause_refused;
    logic [3:0] passed;
    logic [3:0] peek_result;
    logic [3:0] head_at_start;
    logic [3:0] head_past_start;
    logic [3:0] refused;
    logic [3:0] leave;
    logic       at_slot_start;
    logic       pause;
    logic       pause_overflow;
    logic       activation_due;
    logic [3:0] stage3_branch_onehot;
    logic [3:0] usable;

    assign member = active | joining;
    assign usable = active & ~held;
    assign lock_lost = ~held & ~lane_locked;
    assign at_slot_start = combining && cp_index == 9'd0;
    assign stage3_branch_onehot = 4'b0001 << stage_branch[3];

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            gap[b] = stage_valid[3] && stage3_branch_onehot[b] && usable[b] && read_tag != stage_tag[3];
            starved[b] = active[b] && !nonempty[b] && |(active & near_full & ~(4'b0001 << b));
            waiting[b] = joining[b] && !arrived[b] && start_tag[b] == cp_tag;
            ready_to_join[b] = joining[b] && arrived[b] && start_tag[b] == cp_tag;
            passed[b] = joining[b] && combining
                        && ((start_tag[b] == cp_tag && cp_index != 9'd0) || ahead(cp_tag, start_tag[b]));
            peek_result[b] = joining[b] && !arrived[b] && peek_busy[b] && head_valid[b];
            head_at_start[b] = head_tag[b] == start_tag[b];
            head_past_start[b] = ahead(head_tag[b], start_tag[b]);
        end
    end

    assign pause = at_slot_start && |waiting;
    assign pause_overflow = |((active | (joining & arrived)) & near_full);
    assign pause_refused = pause && pause_overflow ? waiting : 4'd0;
    assign activation_due = at_slot_start && |ready_to_join;

    assign refused = (peek_result & head_past_start) | pause_refused | passed;
    assign leave = member & (held | lock_lost | stop_request | (active & (gap | starved)) | (joining & refused));
    assign activate = activation_due && !pause ? ready_to_join & ~leave : 4'd0;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            event_set[5*b] = member[b] && held[b];
            event_set[5*b+1] = member[b] && lock_lost[b];
            event_set[5*b+2] = gap[b];
            event_set[5*b+3] = starved[b];
            event_set[5*b+4] = joining[b] && refused[b];
        end
    end

    // nearest start tag among joining branches, over all 256 distances from the combining point's tag
    logic [7:0] nearest_tag;
    logic [8:0] nearest_distance;
    logic       any_joining;

    always_comb begin
        nearest_tag = cp_tag;
        nearest_distance = 9'h100;
        for (int b = 0; b < 4; b++) begin
            if (joining[b] && {1'b0, 8'(start_tag[b] - cp_tag)} < nearest_distance) begin
                nearest_distance = {1'b0, 8'(start_tag[b] - cp_tag)};
                nearest_tag = start_tag[b];
            end
        end
    end

    assign any_joining = |joining;

    // combining point control
    logic issue_idle;
    logic rebase;
    logic stop_combining;
    logic close_slot;
    logic can_start;
    logic start;

    assign issue_idle = issue_mask == 4'd0;
    assign rebase = active == 4'd0 && any_joining && issue_idle
                    && (!combining || cp_tag != nearest_tag || cp_index != 9'd0);
    assign stop_combining = combining && active == 4'd0 && !any_joining && issue_idle;
    assign close_slot = slot_open && active == 4'd0 && issue_idle;
    assign can_start = combining && position_valid && active != 4'd0 && !pause && !activation_due
                       && (nonempty & active) == active && (cp_index != 9'd0 || credits != 2'd0);
    assign start = issue_idle && can_start;

    // entry issue
    logic [3:0] mask_now;
    logic [1:0] candidate;
    logic       candidate_gone;
    logic       current_pilot;
    logic       current_slot_last;
    logic [7:0] current_tag;
    logic       issue_ok;
    logic       issue;
    logic [3:0] rest;

    assign mask_now = start ? active : issue_mask;
    assign candidate = lowest(mask_now);
    assign candidate_gone = !usable[candidate];
    assign current_pilot = start ? channel == 2'd0 : issue_cp_pilot;
    assign current_slot_last = start ? slot_last_now : issue_cp_slot_last;
    assign current_tag = start ? cp_tag : issue_cp_tag;
    // a branch is read again 7 cycles after its pilot so that the symbol meets the corrected phase, and pilots
    // enter two cycles apart because the pilot history needs its single port twice for each
    assign issue_ok = candidate_gone || (pilot_wait[candidate] == 3'd0 && !(current_pilot && pilot_issued));
    assign issue = mask_now != 4'd0 && issue_ok;
    assign rest = mask_now & ~(4'b0001 << candidate);

    // lane port requests
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            read[b] = issue && !candidate_gone && candidate == 2'(b);
            peek[b] = joining[b] && !arrived[b] && !peek_busy[b] && nonempty[b] && !held[b];
            skip[b] = (peek_result[b] && !head_at_start[b] && !head_past_start[b])
                      || (!member[b] && !held[b] && nonempty[b]);
        end
    end

    // branch state update
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= '0;
            joining <= '0;
            arrived <= '0;
            peek_busy <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (leave[b]) begin
                    active[b] <= 1'b0;
                    joining[b] <= 1'b0;
                    arrived[b] <= 1'b0;
                    peek_busy[b] <= 1'b0;
                end else if (join_request[b]) begin
                    joining[b] <= 1'b1;
                    arrived[b] <= 1'b0;
                    peek_busy[b] <= 1'b0;
                end else if (activate[b]) begin
                    active[b] <= 1'b1;
                    joining[b] <= 1'b0;
                    arrived[b] <= 1'b0;
                end else begin
                    if (peek[b]) begin
                        peek_busy[b] <= 1'b1;
                    end else if (peek_result[b]) begin
                        peek_busy[b] <= 1'b0;
                    end
                    if (peek_result[b] && head_at_start[b]) begin
                        arrived[b] <= 1'b1;
                    end
                end
            end
        end
    end

    clock_gate u_start_tag_gate (
        .clk         (clk),
        .enable      (join_request != 4'd0 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (start_tag_clk)
    );

    always_ff @(posedge start_tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_tag <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (!leave[b] && join_request[b]) begin
                    start_tag[b] <= join_tag;
                end
            end
        end
    end

    // pilot spacing
    clock_gate u_pilot_wait_gate (
        .clk         (clk),
        .enable      ((|read && current_pilot) || pilot_wait != '0 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (pilot_wait_clk)
    );

    always_ff @(posedge pilot_wait_clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_wait <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (read[b] && current_pilot) begin
                    pilot_wait[b] <= 3'd6;
                end else if (pilot_wait[b] != 3'd0) begin
                    pilot_wait[b] <= pilot_wait[b] - 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pilot_issued <= 1'b0;
        end else begin
            pilot_issued <= |read && current_pilot;
        end
    end

    // combining point
    logic order_due;

    assign order_due = combining && !position_valid && pending_due;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combining <= 1'b0;
            group <= '0;
            channel <= '0;
            position_valid <= 1'b0;
            pending_valid <= 1'b0;
            slot_open <= 1'b0;
            credits <= 2'd2;
            issue_mask <= '0;
        end else begin
            if (rebase) begin
                combining <= 1'b1;
                position_valid <= 1'b0;
            end else if (stop_combining) begin
                combining <= 1'b0;
            end else if (start) begin
                if (slot_last_now) begin
                    position_valid <= 1'b0;
                end else begin
                    group <= later_exists ? group : next_group;
                    channel <= later_exists ? later_channel : first_channel;
                end
            end else if (combining && !position_valid) begin
                if (pending_due) begin
                    pending_valid <= 1'b0;
                end else begin
                    group <= next_group;
                    channel <= first_channel;
                    position_valid <= 1'b1;
                end
            end

            if (order_immediate) begin
                pending_valid <= 1'b0;
            end else if (order_arm) begin
                pending_valid <= 1'b1;
            end

            if (start) begin
                slot_open <= !slot_last_now;
            end else if (close_slot) begin
                slot_open <= 1'b0;
            end

            credits <= credits - 2'(start && cp_index == 9'd0) + credit_return;

            issue_mask <= issue ? rest : mask_now;
        end
    end

    clock_gate u_point_gate (
        .clk         (clk),
        .enable      (rebase || start || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (point_clk)
    );

    always_ff @(posedge point_clk or negedge rst_n) begin
        if (!rst_n) begin
            cp_tag <= '0;
            cp_index <= '0;
            issue_cp_pilot <= 1'b0;
            issue_cp_slot_last <= 1'b0;
            issue_cp_tag <= '0;
        end else begin
            if (rebase) begin
                cp_tag <= nearest_tag;
                cp_index <= '0;
            end else if (!stop_combining && start) begin
                if (slot_last_now) begin
                    cp_tag <= cp_tag + 8'd1;
                    cp_index <= '0;
                end else begin
                    cp_index <= cp_index + 9'd1;
                end
            end

            if (start) begin
                issue_cp_pilot <= channel == 2'd0;
                issue_cp_slot_last <= slot_last_now;
                issue_cp_tag <= cp_tag;
            end
        end
    end

    clock_gate u_order_gate (
        .clk         (clk),
        .enable      (order_immediate || order_arm || order_due || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk or negedge rst_n) begin
        if (!rst_n) begin
            order <= 16'h0001;
            pending_order <= '0;
            pending_tag <= '0;
        end else begin
            if (!rebase && !stop_combining && !start && order_due) begin
                order <= pending_order;
            end

            if (order_immediate) begin
                order <= order_value;
            end else if (order_arm) begin
                pending_order <= order_value;
                pending_tag <= order_tag;
            end
        end
    end

    // entry pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_present <= '0;
            stage_valid <= '0;
        end else begin
            stage_present <= {stage_present[2:0], issue || close_slot};
            stage_valid <= {stage_valid[2:0], issue && !candidate_gone};
        end
    end

    always_ff @(posedge clk) begin
        stage_branch <= {stage_branch[2:0], candidate};
        stage_pilot <= {stage_pilot[2:0], current_pilot};
        stage_cp_last <= {stage_cp_last[2:0], issue && rest == 4'd0};
        stage_slot_last <= {stage_slot_last[2:0], issue && rest == 4'd0 && current_slot_last};
        stage_close <= {stage_close[2:0], close_slot};
        stage_tag <= {stage_tag[2:0], current_tag};
    end

    assign issue_valid = stage_valid[0];
    assign issue_branch = stage_branch[0];
    assign issue_pilot = stage_pilot[0];
    assign fetch_branch = stage_branch[2];

    assign entry_present = stage_present[3];
    assign entry_valid = stage_valid[3] && usable[stage_branch[3]] && read_tag == stage_tag[3];
    assign entry_branch = stage_branch[3];
    assign entry_pilot = stage_pilot[3];
    assign entry_cp_last = stage_cp_last[3];
    assign entry_slot_last = stage_slot_last[3];
    assign entry_close = stage_close[3];
    assign entry_tag = stage_tag[3];

endmodule
