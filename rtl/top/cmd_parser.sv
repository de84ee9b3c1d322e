module cmd_parser (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [31:0]      cmd_data,
    input  logic             cmd_valid,
    output logic             cmd_ready,
    output logic [31:0]      rsp_data,
    output logic             rsp_valid,
    input  logic             rsp_ready,

    output logic [3:0]       bridge_start,
    output logic             bridge_write,
    output logic [7:0]       bridge_address,
    output logic [31:0]      bridge_write_data,
    input  logic [3:0]       bridge_done,
    input  logic [3:0][2:0]  bridge_status,
    input  logic [3:0][31:0] bridge_read_data,

    input  logic             combining,
    input  logic [7:0]       cp_tag,
    input  logic [8:0]       cp_index,
    input  logic [3:0]       active,
    input  logic [3:0]       joining,
    input  logic [15:0]      order,
    input  logic [19:0]      event_set,
    input  logic [3:0]       held,
    input  logic [3:0][10:0] fill,

    output logic [3:0]       join_request,
    output logic [7:0]       join_tag,
    output logic [3:0]       stop_request,
    output logic             order_immediate,
    output logic             order_arm,
    output logic [15:0]      order_value,
    output logic [7:0]       order_tag,
    output logic [3:0]       k1,
    output logic [3:0]       k2,
    output logic [3:0]       out_shift,

    input  logic             scan_en
);

    localparam logic [3:0] OPCODE_WRITE = 4'd1;
    localparam logic [3:0] OPCODE_READ = 4'd2;
    localparam logic [3:0] TARGET_TOP = 4'd8;

    localparam logic [7:0] LANE_STATUS = 8'h01;
    localparam logic [7:0] LANE_ENABLE = 8'h09;
    localparam logic [7:0] LANE_ORDER = 8'h0a;

    localparam logic [2:0] STATUS_DONE = 3'd0;
    localparam logic [2:0] STATUS_BAD = 3'd1;
    localparam logic [2:0] STATUS_REFUSED = 3'd3;
    localparam logic [2:0] STATUS_PARTLY = 3'd5;

    function automatic logic ahead(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] distance;
        distance = a - b;
        return distance != 8'd0 && !distance[7];
    endfunction

    // start and activation tags must be 4 to 127 slots ahead of a lane's current tag
    function automatic logic well_ahead(input logic [7:0] a, input logic [7:0] b);
        logic [7:0] distance;
        distance = a - b;
        return distance >= 8'd4 && !distance[7];
    endfunction

    function automatic logic order_legal(input logic [15:0] value);
        logic legal;
        legal = value[0];
        for (int c = 0; c < 4; c++) begin
            if (value[c] && value[3*c+4 +: 3] > 3'd4) begin
                legal = 1'b0;
            end
        end
        return legal;
    endfunction

    function automatic logic [9:0] slot_length(input logic [15:0] value);
        logic [9:0] total;
        total = 10'd0;
        for (int c = 0; c < 4; c++) begin
            if (value[c]) begin
                total = total + (10'd128 >> value[3*c+4 +: 3]);
            end
        end
        return total;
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

    typedef enum logic [3:0] {
        IDLE,
        DATA,
        DECODE,
        NEXT,
        TRANSFER,
        CHECK_LOAD,
        CHECK_STEP,
        RESPOND,
        RESPOND_HEADER,
        RESPOND_DATA
    } state_t;

    typedef enum logic [2:0] {
        SINGLE,
        START_READ,
        START_WRITE,
        ORDER_READ,
        ORDER_WRITE
    } operation_t;

    state_t      state;
    operation_t  operation;
    logic [31:8] header;
    logic [31:0] data;
    logic [2:0]  status;
    logic [31:0] response_data;
    logic [3:0]  lane_mask;
    logic [3:0]  write_mask;
    logic [3:0]  branch_mask;
    logic [1:0]  lane;
    logic        taken;
    logic        declined;
    logic [10:0] remaining;
    logic [10:0] total;
    logic [19:0] events;
    logic [11:0] loop;
    logic [31:0] scratch;
    logic        command_clk;
    logic        register_clk;

    logic [3:0]  opcode;
    logic [3:0]  target;
    logic [7:0]  address;
    logic        is_read;
    logic        is_write;
    logic [3:0]  start_mask;
    logic [7:0]  start_tag;
    logic [7:0]  activation_tag;
    logic        immediate;
    logic [9:0]  old_length;
    logic [9:0]  new_length;
    logic [1:0]  check_branch;
    logic [2:0]  result_status;
    logic [31:0] result_data;

    assign opcode = header[31:28];
    assign target = header[27:24];
    assign address = header[23:16];
    assign is_read = opcode == OPCODE_READ;
    assign is_write = opcode == OPCODE_WRITE;
    assign start_mask = data[3:0];
    assign start_tag = data[15:8];
    assign activation_tag = data[23:16];
    assign immediate = data[24];
    assign old_length = slot_length(order);
    assign new_length = slot_length(data[15:0]);
    assign check_branch = lowest(branch_mask & active);
    assign result_status = bridge_status[lane];
    assign result_data = bridge_read_data[lane];

    assign k1 = loop[3:0];
    assign k2 = loop[7:4];
    assign out_shift = loop[11:8];
    assign join_tag = start_tag;
    assign order_value = data[15:0];
    assign order_tag = activation_tag;

    // top register reads
    logic [31:0] top_read;
    logic        top_read_legal;

    always_comb begin
        top_read = 32'd0;
        top_read_legal = 1'b1;
        case (address)
            8'h00: top_read = 32'h5348_4350;
            8'h01: top_read = {19'd0, combining, held, joining, active};
            8'h02: top_read = {8'd0, cp_tag, 7'd0, cp_index};
            8'h03: top_read = {12'd0, events};
            8'h06: top_read = {16'd0, order};
            8'h07: top_read = {20'd0, loop};
            8'h08: top_read = {21'd0, fill[0]};
            8'h09: top_read = {21'd0, fill[1]};
            8'h0a: top_read = {21'd0, fill[2]};
            8'h0b: top_read = {21'd0, fill[3]};
            8'h0c: top_read = scratch;
            default: top_read_legal = 1'b0;
        endcase
    end

    // the aligner's combining flag trails the branch sets while a combining point
    // drains or a start rebases, so commands are decided only once both agree
    logic settled;

    assign settled = combining == (|(active | joining));

    // lane addresses answered without a transfer
    logic lane_address_bad;

    assign lane_address_bad = address > 8'h0f
                              || (is_write && (address == 8'h00 || address == 8'h05 || address == 8'h06
                                               || address == 8'h0e || address == 8'h0f));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            operation <= SINGLE;
            cmd_ready <= 1'b0;
            rsp_valid <= 1'b0;
            status <= STATUS_DONE;
            lane_mask <= '0;
            write_mask <= '0;
            branch_mask <= '0;
            taken <= 1'b0;
            declined <= 1'b0;
            bridge_start <= '0;
            join_request <= '0;
            stop_request <= '0;
            order_immediate <= 1'b0;
            order_arm <= 1'b0;
        end else begin
            bridge_start <= '0;
            join_request <= '0;
            stop_request <= '0;
            order_immediate <= 1'b0;
            order_arm <= 1'b0;

            case (state)
                IDLE: begin
                    cmd_ready <= 1'b1;
                    if (cmd_valid && cmd_ready) begin
                        if (cmd_data[31:28] == OPCODE_READ) begin
                            cmd_ready <= 1'b0;
                            state <= DECODE;
                        end else begin
                            state <= DATA;
                        end
                    end
                end

                DATA: begin
                    if (cmd_valid) begin
                        cmd_ready <= 1'b0;
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    if (settled) begin
                        status <= STATUS_DONE;
                        state <= RESPOND;
                        if (!is_read && !is_write) begin
                            status <= STATUS_BAD;
                        end else if (target < 4'd4) begin
                            if (lane_address_bad) begin
                                status <= STATUS_BAD;
                            end else begin
                                operation <= SINGLE;
                                lane_mask <= 4'b0001 << target[1:0];
                                state <= NEXT;
                            end
                        end else if (target != TARGET_TOP) begin
                            status <= STATUS_BAD;
                        end else if (is_read) begin
                            if (!top_read_legal) begin
                                status <= STATUS_BAD;
                            end
                        end else begin
                            case (address)
                                // loaded by the register block
                                8'h03, 8'h0c: begin
                                end
                                8'h04: begin
                                    if (start_mask == 4'd0) begin
                                        status <= STATUS_REFUSED;
                                    end else begin
                                        operation <= START_READ;
                                        lane_mask <= start_mask;
                                        taken <= 1'b0;
                                        state <= NEXT;
                                    end
                                end
                                8'h05: begin
                                    stop_request <= data[3:0];
                                end
                                8'h06: begin
                                    taken <= 1'b0;
                                    declined <= 1'b0;
                                    if (!order_legal(data[15:0]) || (immediate && combining)) begin
                                        status <= STATUS_REFUSED;
                                    end else if (immediate) begin
                                        order_immediate <= 1'b1;
                                    end else begin
                                        operation <= ORDER_READ;
                                        lane_mask <= ~held;
                                        write_mask <= '0;
                                        state <= NEXT;
                                    end
                                end
                                8'h07: begin
                                    if (combining) begin
                                        status <= STATUS_REFUSED;
                                    end
                                end
                                default: begin
                                    status <= STATUS_BAD;
                                end
                            endcase
                        end
                    end
                end

                NEXT: begin
                    if (lane_mask != 4'd0) begin
                        lane <= lowest(lane_mask);
                        bridge_start <= 4'b0001 << lowest(lane_mask);
                        state <= TRANSFER;
                    end else if (settled) begin
                        case (operation)
                            START_READ: begin
                                if ((start_mask & (active | joining)) != 4'd0
                                    || (combining && !ahead(start_tag, cp_tag)
                                        && !(start_tag == cp_tag && cp_index == 9'd0))) begin
                                    status <= STATUS_REFUSED;
                                    state <= RESPOND;
                                end else begin
                                    operation <= START_WRITE;
                                    lane_mask <= start_mask;
                                end
                            end
                            ORDER_READ: begin
                                if (!combining || !ahead(activation_tag, cp_tag)) begin
                                    status <= STATUS_REFUSED;
                                    state <= RESPOND;
                                end else begin
                                    branch_mask <= active;
                                    state <= CHECK_LOAD;
                                end
                            end
                            ORDER_WRITE: begin
                                order_arm <= taken;
                                status <= !taken ? STATUS_REFUSED : declined ? STATUS_PARTLY : STATUS_DONE;
                                state <= RESPOND;
                            end
                            default: begin
                                status <= STATUS_DONE;
                                state <= RESPOND;
                            end
                        endcase
                    end
                end

                TRANSFER: begin
                    if (bridge_done[lane]) begin
                        lane_mask[lane] <= 1'b0;
                        state <= NEXT;
                        case (operation)
                            SINGLE: begin
                                status <= result_status;
                                state <= RESPOND;
                            end
                            START_READ: begin
                                if (result_status != STATUS_DONE) begin
                                    status <= result_status;
                                    state <= RESPOND;
                                end else if (!(result_data[0] && result_data[2]
                                               && well_ahead(start_tag, result_data[15:8]))) begin
                                    status <= STATUS_REFUSED;
                                    state <= RESPOND;
                                end
                            end
                            START_WRITE: begin
                                if (result_status == STATUS_DONE) begin
                                    join_request <= 4'b0001 << lane;
                                    taken <= 1'b1;
                                end else begin
                                    status <= result_status == STATUS_REFUSED && taken ? STATUS_PARTLY : result_status;
                                    state <= RESPOND;
                                end
                            end
                            // a lane without a valid tag (STATUS[2]) is neither active nor joining, and is not written
                            ORDER_READ: begin
                                if (result_status == STATUS_DONE && result_data[2]) begin
                                    write_mask[lane] <= 1'b1;
                                    if (!well_ahead(activation_tag, result_data[15:8])) begin
                                        status <= STATUS_REFUSED;
                                        state <= RESPOND;
                                    end
                                end
                            end
                            // a lane's refusal does not stop the writes to the lanes after it
                            default: begin
                                if (result_status == STATUS_DONE) begin
                                    taken <= 1'b1;
                                end else if (result_status == STATUS_REFUSED) begin
                                    declined <= 1'b1;
                                end
                            end
                        endcase
                    end
                end

                CHECK_LOAD: begin
                    if ((branch_mask & active) == 4'd0) begin
                        operation <= ORDER_WRITE;
                        lane_mask <= write_mask;
                        state <= NEXT;
                    end else begin
                        state <= CHECK_STEP;
                    end
                end

                CHECK_STEP: begin
                    if (total > 11'd1008) begin
                        status <= STATUS_REFUSED;
                        state <= RESPOND;
                    end else if (remaining == 11'd0) begin
                        branch_mask[check_branch] <= 1'b0;
                        state <= CHECK_LOAD;
                    end
                end

                RESPOND: begin
                    rsp_valid <= 1'b1;
                    state <= RESPOND_HEADER;
                end

                RESPOND_HEADER: begin
                    if (rsp_ready) begin
                        if (is_read) begin
                            state <= RESPOND_DATA;
                        end else begin
                            rsp_valid <= 1'b0;
                            state <= IDLE;
                        end
                    end
                end

                default: begin
                    if (rsp_ready) begin
                        rsp_valid <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // top registers
    logic top_write;

    assign top_write = state == DECODE && settled && is_write && target == TARGET_TOP;

    clock_gate u_register_gate (
        .clk         (clk),
        .enable      (top_write || event_set != 20'd0 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            events <= '0;
            loop <= 12'h873;
            scratch <= '0;
        end else begin
            events <= events | event_set;
            if (top_write && address == 8'h03) begin
                events <= (events & ~data[19:0]) | event_set;
            end
            if (top_write && address == 8'h07 && !combining) begin
                loop <= data[11:0];
            end
            if (top_write && address == 8'h0c) begin
                scratch <= data;
            end
        end
    end

    // command words, lane transfer fields and responses
    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (state != IDLE || cmd_valid),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        if (state == IDLE && cmd_valid && cmd_ready) begin
            header <= cmd_data[31:8];
        end
        if (state == DATA && cmd_valid) begin
            data <= cmd_data;
        end
        if (state == DECODE) begin
            response_data <= top_read;
        end
        if (state == TRANSFER) begin
            response_data <= result_data;
        end
        if (state == NEXT && lane_mask != 4'd0) begin
            case (operation)
                SINGLE: begin
                    bridge_write <= is_write;
                    bridge_address <= address;
                    bridge_write_data <= data;
                end
                START_READ, ORDER_READ: begin
                    bridge_write <= 1'b0;
                    bridge_address <= LANE_STATUS;
                    bridge_write_data <= data;
                end
                START_WRITE: begin
                    bridge_write <= 1'b1;
                    bridge_address <= LANE_ENABLE;
                    bridge_write_data <= {23'd0, 1'b1, start_tag};
                end
                default: begin
                    bridge_write <= 1'b1;
                    bridge_address <= LANE_ORDER;
                    bridge_write_data <= {7'd0, data[24:0]};
                end
            endcase
        end

        // these hold in reset, as in the state machine's block
        if (rst_n) begin
            if (state == CHECK_LOAD && (branch_mask & active) != 4'd0) begin
                remaining <= fill[check_branch];
                total <= 11'(new_length);
            end
            if (state == CHECK_STEP && !(total > 11'd1008) && remaining != 11'd0) begin
                remaining <= remaining > 11'(old_length) ? remaining - 11'(old_length) : 11'd0;
                total <= total + 11'(new_length);
            end
            if (state == RESPOND) begin
                rsp_data <= {header[31:8], 5'd0, status};
            end
            if (state == RESPOND_HEADER && rsp_ready && is_read) begin
                rsp_data <= status == STATUS_DONE ? response_data : 32'd0;
            end
        end
    end

endmodule
