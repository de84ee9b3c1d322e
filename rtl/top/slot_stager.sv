module slot_stager (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        combined_event,
    input  logic        combined_valid,
    input  logic        combined_slot_end,
    input  logic [7:0]  combined_tag,
    input  logic [15:0] combined_i,
    input  logic [15:0] combined_q,
    output logic [1:0]  credit_return,

    output logic [31:0] axis_tdata,
    output logic [7:0]  axis_tuser,
    output logic        axis_tlast,
    output logic        axis_tvalid,
    input  logic        axis_tready,

    input  logic        scan_en
);

    localparam int QUEUE_DEPTH = 4;

    // slot buffers
    logic [1:0]       complete;
    logic [1:0][9:0]  length;
    logic [1:0][7:0]  buffer_tag;
    logic             fill_select;
    logic [9:0]       fill_count;
    logic [7:0]       fill_tag;
    logic             stream_select;
    logic [9:0]       stream_addr;
    logic             fill_clk;
    logic             address_clk;
    logic             buffer_clk;

    // memory ports, one register set a macro
    logic [1:0]       memory_en;
    logic [1:0]       memory_we;
    logic [1:0][8:0]  memory_addr;
    logic [31:0]      memory_wdata;
    logic [1:0][31:0] memory_rdata;
    logic [1:0][31:0] read_word;

    // filling
    logic       write;
    logic       close;
    logic [9:0] closing_count;
    logic [7:0] closing_tag;

    assign write = combined_event && combined_valid;
    assign close = combined_event && combined_slot_end;
    assign closing_count = fill_count + 10'(write);
    assign closing_tag = write ? combined_tag : fill_tag;

    // streaming
    logic [2:0] reserved;
    logic       pop;
    logic       stream_issue;
    logic       stream_last;

    assign pop = axis_tvalid && axis_tready;
    assign stream_issue = complete[stream_select] && reserved != 3'(QUEUE_DEPTH);
    assign stream_last = stream_addr == length[stream_select] - 10'd1;
    assign credit_return = 2'(close && closing_count == 10'd0) + 2'(stream_issue && stream_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            complete <= '0;
            fill_select <= 1'b0;
            stream_select <= 1'b0;
            reserved <= '0;
            memory_en <= '0;
            memory_we <= '0;
        end else begin
            if (close && closing_count != 10'd0) begin
                complete[fill_select] <= 1'b1;
                fill_select <= ~fill_select;
            end

            if (stream_issue && stream_last) begin
                complete[stream_select] <= 1'b0;
                stream_select <= ~stream_select;
            end

            reserved <= reserved + 3'(stream_issue) - 3'(pop);

            for (int k = 0; k < 2; k++) begin
                memory_en[k] <= (write && fill_select == 1'(k)) || (stream_issue && stream_select == 1'(k));
                memory_we[k] <= write && fill_select == 1'(k);
            end
        end
    end

    // filling and streaming positions
    clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (write || close || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (fill_clk)
    );

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (write || stream_issue || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge fill_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= '0;
        end else if (close) begin
            fill_count <= '0;
        end else if (write) begin
            fill_count <= fill_count + 10'd1;
        end
    end

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_addr <= '0;
        end else if (stream_issue) begin
            if (stream_last) begin
                stream_addr <= '0;
            end else begin
                stream_addr <= stream_addr + 10'd1;
            end
        end
    end

    always_ff @(posedge fill_clk) begin
        if (write) begin
            fill_tag <= combined_tag;
            memory_wdata <= {combined_i, combined_q};
        end
    end

    always_ff @(posedge address_clk) begin
        for (int k = 0; k < 2; k++) begin
            if (write && fill_select == 1'(k)) begin
                memory_addr[k] <= fill_count[8:0];
            end else if (stream_issue && stream_select == 1'(k)) begin
                memory_addr[k] <= stream_addr[8:0];
            end
        end
    end

    // closed slot lengths and tags
    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (close && closing_count != 10'd0),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        if (close && closing_count != 10'd0) begin
            length[fill_select] <= closing_count;
            buffer_tag[fill_select] <= closing_tag;
        end
    end

    for (genvar k = 0; k < 2; k++) begin : g_buffer
        sram_1p_512x32 u_memory (
            .clk   (clk),
            .en    (memory_en[k]),
            .we    (memory_we[k]),
            .addr  (memory_addr[k]),
            .wdata (memory_wdata),
            .rdata (memory_rdata[k])
        );
    end

    // read pipeline
    logic [2:0] read_stage;
    logic [2:0] read_select;
    logic [2:0] read_last;
    logic [2:0][7:0] read_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage <= '0;
        end else begin
            read_stage <= {read_stage[1:0], stream_issue};
        end
    end

    always_ff @(posedge clk) begin
        read_select <= {read_select[1:0], stream_select};
        read_last <= {read_last[1:0], stream_last};
        read_tag <= {read_tag[1:0], buffer_tag[stream_select]};
    end

    // read registers take the macro outputs with nothing in between, because clock to output leaves about 1 ns
    always_ff @(posedge clk) begin
        read_word <= memory_rdata;
    end

    // output queue, head on the stream ports
    logic [QUEUE_DEPTH-1:0]       queue_valid;
    logic [QUEUE_DEPTH-1:0][31:0] queue_data;
    logic [QUEUE_DEPTH-1:0][7:0]  queue_tag;
    logic [QUEUE_DEPTH-1:0]       queue_last;
    logic [QUEUE_DEPTH-1:0]       shifted_valid;
    logic [QUEUE_DEPTH-1:0]       load;
    logic                         push;
    logic                         queue_clk;

    assign push = read_stage[2];

    always_comb begin
        shifted_valid = pop ? queue_valid >> 1 : queue_valid;
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
            load[e] = push && !shifted_valid[e] && (e == 0 || shifted_valid[e-1]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= '0;
        end else begin
            queue_valid <= shifted_valid | load;
        end
    end

    clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (push || pop),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
            if (load[e]) begin
                queue_data[e] <= read_word[read_select[2]];
                queue_tag[e] <= read_tag[2];
                queue_last[e] <= read_last[2];
            end else if (pop && e < QUEUE_DEPTH - 1) begin
                queue_data[e] <= queue_data[e+1];
                queue_tag[e] <= queue_tag[e+1];
                queue_last[e] <= queue_last[e+1];
            end
        end
    end

    assign axis_tvalid = queue_valid[0];
    assign axis_tdata = queue_data[0];
    assign axis_tuser = queue_tag[0];
    // tlast is held low outside valid words, since the queue's last flags have no reset
    assign axis_tlast = queue_valid[0] && queue_last[0];

    // a slot never streams from the buffer that is filling; checked from the cycle after
    // rst_n is seen high, as a random start can leave it high at the first edge, before
    // its synchronizer has cleared
    assert property (@(posedge clk) disable iff (!rst_n) rst_n |=> !(write && stream_issue && fill_select == stream_select));

endmodule
