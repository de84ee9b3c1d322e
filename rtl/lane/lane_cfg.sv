module lane_cfg (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hold,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    input  logic [23:0] sample_count,
    output logic        locked,
    output logic [11:0] code_phase,
    output logic [7:0]  current_tag,
    output logic        slot_run,
    output logic        phase_clear,
    output logic [23:0] carrier_freq,
    output logic [15:0] order,
    output logic [23:0] codes,
    output logic [23:0] steer_base,
    output logic [4:0]  code_shift,
    output logic [4:0]  freq_shift,
    output logic [3:0]  sym_shift,
    output logic [12:0] lock_threshold,
    output logic        lock_mode,
    input  logic [23:0] steer,
    input  logic        lock_lost,
    input  logic        overflow,
    output logic        search_start,
    output logic [11:0] search_window,
    output logic [3:0]  search_blocks,
    output logic [27:0] search_threshold,
    input  logic        search_busy,
    input  logic        search_done,
    input  logic        search_found,
    input  logic [7:0]  search_peak,
    input  logic [27:0] search_energy,
    input  logic        search_lock,
    input  logic [11:0] search_phase,
    input  logic        scan_en
);

    localparam logic [7:0] AddrLaneId          = 8'h00;
    localparam logic [7:0] AddrStatus          = 8'h01;
    localparam logic [7:0] AddrCarrierFreq     = 8'h02;
    localparam logic [7:0] AddrSearch          = 8'h03;
    localparam logic [7:0] AddrSearchThreshold = 8'h04;
    localparam logic [7:0] AddrSearchResult    = 8'h05;
    localparam logic [7:0] AddrPeakEnergy      = 8'h06;
    localparam logic [7:0] AddrCodePhase       = 8'h07;
    localparam logic [7:0] AddrTagRef          = 8'h08;
    localparam logic [7:0] AddrEnable          = 8'h09;
    localparam logic [7:0] AddrOrder           = 8'h0A;
    localparam logic [7:0] AddrCodes           = 8'h0B;
    localparam logic [7:0] AddrTrack           = 8'h0C;
    localparam logic [7:0] AddrLoop            = 8'h0D;
    localparam logic [7:0] AddrSampleCount     = 8'h0E;
    localparam logic [7:0] AddrSteer           = 8'h0F;

    localparam logic [31:0] LaneId        = 32'h4C41_4E40;
    localparam logic [7:0]  StatusDone    = 8'd0;
    localparam logic [7:0]  StatusRefused = 8'd3;

    typedef enum logic [1:0] {
        Stopped,
        Pending,
        Started,
        Stopping
    } run_state_t;

    function automatic logic tag_window(input logic [7:0] target, input logic [7:0] now);
        logic [7:0] distance;
        distance = target - now;
        return distance >= 8'd2 && distance <= 8'd127;
    endfunction

    function automatic logic order_valid(input logic [15:0] value);
        logic valid;
        valid = value[0];
        for (int channel = 0; channel < 4; channel++)
            if (value[channel] && value[4 + 3 * channel +: 3] > 3'd4)
                valid = 1'b0;
        return valid;
    endfunction

    logic        req_sync;
    logic        req_taken;
    logic        held_valid;
    logic        held_we;
    logic [7:0]  held_addr;
    logic [31:0] held_wdata;
    logic        alive;
    logic        access;
    logic        write_access;
    logic        refused;
    logic        accepted;
    logic [31:0] read_value;

    logic [23:0] since_phase;
    logic [11:0] slot_offset;
    logic        boundary;
    logic [11:0] written_slot;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] written_distance;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        written_behind;

    logic        tag_valid;
    logic        tag_waiting;
    logic [7:0]  ref_tag;
    logic [23:0] ref_sample;
    logic [11:0] ref_slot;

    run_state_t  state;
    logic        running;
    logic [7:0]  start_tag;

    logic        order_waiting;
    logic [15:0] order_pending;
    logic [7:0]  order_tag;
    logic [23:0] codes_written;
    logic        overflow_flag;
    logic        lose_tag;

    logic        held_clk;
    logic        write_clk;
    logic        slot_clk;
    logic        reply_clk;

    // request toggle
    sync_2ff u_req_sync (
        .clk      (clk),
        .async_in (cfg_req),
        .sync_out (req_sync)
    );

    // held fields, taken into the lane clock once the toggle has crossed
    always_ff @(posedge clk) begin
        if (hold) begin
            req_taken  <= 1'b0;
            held_valid <= 1'b0;
        end else if (access) begin
            held_valid <= 1'b0;
        end else if (req_sync != req_taken) begin
            req_taken  <= req_sync;
            held_valid <= 1'b1;
        end
    end

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (req_sync != req_taken),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        if (req_sync != req_taken) begin
            held_we    <= cfg_we;
            held_addr  <= cfg_addr;
            held_wdata <= cfg_wdata;
        end
    end

    // slot position of the captured sample
    assign since_phase = sample_count - {12'd0, code_phase};
    assign slot_offset = since_phase[11:0];
    assign boundary = locked && slot_offset == 12'd0;

    // an access waits out a slot boundary, so that it sees one tag and state
    assign access = held_valid && !hold && alive && !boundary;
    assign write_access = access && held_we;
    assign running = state != Stopped;

    always_comb begin
        refused = 1'b0;
        case (held_addr)
            AddrCarrierFreq: refused = running;
            AddrSearch:      refused = held_wdata[16] && (running || search_busy || search_lock);
            AddrCodePhase:   refused = running || search_busy || search_lock;
            AddrTagRef:      refused = !locked || running;
            AddrEnable:      refused = held_wdata[8] && !(tag_valid && tag_window(held_wdata[7:0], current_tag));
            AddrOrder: begin
                if (!order_valid(held_wdata[15:0]))
                    refused = 1'b1;
                else if (held_wdata[24])
                    refused = running;
                else
                    refused = !(tag_valid && tag_window(held_wdata[23:16], current_tag));
            end
            AddrTrack:       refused = running;
            AddrLoop:        refused = running;
            default:         refused = 1'b0;
        endcase
    end

    assign accepted = write_access && !refused;

    // slot number of the first slot at or after a TAG_REF count, and the
    // distance of the slot in progress from it; only the half-range bit and
    // the tag bits of the distance matter
    assign written_slot = 12'((held_wdata[31:8] - {12'd0, code_phase} + 24'd4095) >> 12);
    assign written_distance = since_phase[23:12] - written_slot;
    assign written_behind = written_distance[11];

    // every change of the lock point drops the tag
    assign lose_tag = lock_lost || search_lock
                   || (accepted && held_addr == AddrCodePhase)
                   || (accepted && held_addr == AddrSearch && held_wdata[16]);

    // the derotator starts from zero two samples before the start slot
    assign phase_clear = state == Pending && tag_valid && current_tag + 8'd1 == start_tag
                      && slot_offset == 12'd4093;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive         <= 1'b0;
            search_start  <= 1'b0;
            overflow_flag <= 1'b0;
        end else begin
            alive <= 1'b1;
            search_start <= 1'b0;

            if (accepted) begin
                case (held_addr)
                    AddrStatus:
                        if (held_wdata[6])
                            overflow_flag <= 1'b0;
                    AddrSearch:
                        search_start <= held_wdata[16];
                    default: ;
                endcase
            end

            // a new overflow wins over a clearing write
            if (overflow)
                overflow_flag <= 1'b1;
        end
    end

    // registers that only a write loads
    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_access || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_tag          <= '0;
            ref_sample       <= '0;
            ref_slot         <= '0;
            order_pending    <= '0;
            order_tag        <= '0;
            codes_written    <= '0;
            carrier_freq     <= '0;
            steer_base       <= '0;
            code_shift       <= '0;
            freq_shift       <= '0;
            sym_shift        <= 4'd4;
            lock_threshold   <= '0;
            lock_mode        <= 1'b0;
            search_window    <= '0;
            search_blocks    <= '0;
            search_threshold <= '0;
        end else if (accepted) begin
            case (held_addr)
                AddrCarrierFreq:
                    carrier_freq <= held_wdata[23:0];
                AddrSearch: begin
                    search_window <= held_wdata[11:0];
                    search_blocks <= held_wdata[15:12];
                end
                AddrSearchThreshold:
                    search_threshold <= held_wdata[27:0];
                AddrTagRef: begin
                    ref_tag    <= held_wdata[7:0];
                    ref_sample <= held_wdata[31:8];
                    ref_slot   <= written_slot;
                end
                AddrOrder:
                    if (!held_wdata[24]) begin
                        order_pending <= held_wdata[15:0];
                        order_tag     <= held_wdata[23:16];
                    end
                AddrCodes:
                    codes_written <= held_wdata[23:0];
                AddrTrack:
                    steer_base <= held_wdata[23:0];
                AddrLoop: begin
                    code_shift     <= held_wdata[4:0];
                    freq_shift     <= held_wdata[9:5];
                    sym_shift      <= held_wdata[15:12];
                    lock_threshold <= held_wdata[28:16];
                    lock_mode      <= held_wdata[29];
                end
                default: ;
            endcase
        end
    end

    // lock point, tag, run state and order, which change at a slot boundary,
    // on a write or with the lock
    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (boundary || write_access || search_lock || lock_lost || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            locked        <= 1'b0;
            code_phase    <= '0;
            current_tag   <= '0;
            tag_valid     <= 1'b0;
            tag_waiting   <= 1'b0;
            state         <= Stopped;
            start_tag     <= '0;
            slot_run      <= 1'b0;
            order         <= 16'h0001;
            codes         <= '0;
            order_waiting <= 1'b0;
        end else begin
            // slot boundary: tag, start and stop, order activation
            if (boundary) begin
                if (tag_valid) begin
                    current_tag <= current_tag + 8'd1;
                end else if (tag_waiting && since_phase[23:12] == ref_slot) begin
                    current_tag <= ref_tag;
                    tag_valid   <= 1'b1;
                    tag_waiting <= 1'b0;
                end
                case (state)
                    Pending: begin
                        if (tag_valid && current_tag + 8'd1 == start_tag) begin
                            state    <= Started;
                            slot_run <= 1'b1;
                        end
                    end
                    Stopping: begin
                        state    <= Stopped;
                        slot_run <= 1'b0;
                    end
                    default: ;
                endcase
                if (order_waiting && tag_valid && current_tag + 8'd1 == order_tag) begin
                    order         <= order_pending;
                    codes         <= codes_written;
                    order_waiting <= 1'b0;
                end
            end

            // register writes
            if (accepted) begin
                case (held_addr)
                    AddrSearch:
                        if (held_wdata[16])
                            locked <= 1'b0;
                    AddrCodePhase: begin
                        code_phase <= held_wdata[11:0];
                        locked     <= held_wdata[16];
                    end
                    AddrTagRef:
                        if (!written_behind) begin
                            tag_valid   <= 1'b1;
                            tag_waiting <= 1'b0;
                            current_tag <= held_wdata[7:0] + written_distance[7:0];
                        end else begin
                            tag_valid   <= 1'b0;
                            tag_waiting <= 1'b1;
                        end
                    AddrEnable:
                        if (held_wdata[8]) begin
                            if (state == Stopped) begin
                                state     <= Pending;
                                start_tag <= held_wdata[7:0];
                            end else if (state == Stopping) begin
                                state <= Started;
                            end
                        end else begin
                            if (state == Pending)
                                state <= Stopped;
                            else if (state == Started)
                                state <= Stopping;
                        end
                    AddrOrder:
                        if (held_wdata[24]) begin
                            order         <= held_wdata[15:0];
                            codes         <= codes_written;
                            order_waiting <= 1'b0;
                        end else begin
                            order_waiting <= 1'b1;
                        end
                    default: ;
                endcase
            end

            // lock changes
            if (search_lock) begin
                locked     <= 1'b1;
                code_phase <= search_phase;
            end
            if (lock_lost)
                locked <= 1'b0;
            if (lose_tag) begin
                tag_valid     <= 1'b0;
                tag_waiting   <= 1'b0;
                state         <= Stopped;
                slot_run      <= 1'b0;
                order_waiting <= 1'b0;
            end
        end
    end

    // register read
    always_comb begin
        case (held_addr)
            AddrLaneId:          read_value = LaneId;
            AddrStatus:          read_value = {4'd0, code_phase, current_tag, order_waiting, overflow_flag,
                                               search_found, search_done, search_busy, tag_valid,
                                               running, locked};
            AddrCarrierFreq:     read_value = {8'd0, carrier_freq};
            AddrSearch:          read_value = {16'd0, search_blocks, search_window};
            AddrSearchThreshold: read_value = {4'd0, search_threshold};
            AddrSearchResult:    read_value = {22'd0, search_found, search_done, search_peak};
            AddrPeakEnergy:      read_value = {4'd0, search_energy};
            AddrCodePhase:       read_value = {15'd0, locked, 4'd0, code_phase};
            AddrTagRef:          read_value = {ref_sample, ref_tag};
            AddrEnable:          read_value = {23'd0, state == Pending || state == Started, start_tag};
            AddrOrder:           read_value = {16'd0, order};
            AddrCodes:           read_value = {8'd0, codes_written};
            AddrTrack:           read_value = {8'd0, steer_base};
            AddrLoop:            read_value = {2'd0, lock_mode, lock_threshold, sym_shift, 2'd0, freq_shift, code_shift};
            AddrSampleCount:     read_value = {8'd0, sample_count};
            AddrSteer:           read_value = {8'd0, steer};
            default:             read_value = '0;
        endcase
    end

    // handshake state, cleared by the hold only; the toggle stays on the free
    // clock, since the top synchronises it
    always_ff @(posedge clk) begin
        if (hold)
            cfg_ack <= 1'b0;
        else if (access)
            cfg_ack <= !cfg_ack;
    end

    clock_gate u_reply_gate (
        .clk         (clk),
        .enable      (hold || access),
        .test_enable (scan_en),
        .gated_clk   (reply_clk)
    );

    always_ff @(posedge reply_clk) begin
        if (hold)
            cfg_rdata <= '0;
        else if (access)
            cfg_rdata <= held_we ? {24'd0, refused ? StatusRefused : StatusDone} : read_value;
    end

endmodule
