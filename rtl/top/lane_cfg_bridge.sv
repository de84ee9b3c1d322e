module lane_cfg_bridge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        held,
    input  logic        hold_clear,

    input  logic        start,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic        done,
    output logic [2:0]  status,
    output logic [31:0] read_data,

    output logic        cfg_req,
    output logic        cfg_we,
    output logic [7:0]  cfg_addr,
    output logic [31:0] cfg_wdata,
    input  logic        cfg_ack,
    input  logic [31:0] cfg_rdata,

    input  logic        scan_en
);

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        WAIT
    } state_t;

    state_t state;
    logic   ack_sync;
    logic   ack_seen;
    logic   ack_change;

    sync_2ff #(.WIDTH(1)) u_ack_sync (
        .clk      (clk),
        .async_in (cfg_ack),
        .sync_out (ack_sync)
    );

    assign ack_change = ack_sync != ack_seen;

    // transfer sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
            status <= 3'd0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        if (held) begin
                            done <= 1'b1;
                            status <= 3'd2;
                        end else begin
                            state <= LOAD;
                        end
                    end
                end
                LOAD: begin
                    if (held) begin
                        done <= 1'b1;
                        status <= 3'd4;
                        state <= IDLE;
                    end else begin
                        state <= WAIT;
                    end
                end
                default: begin
                    if (held) begin
                        done <= 1'b1;
                        status <= 3'd4;
                        state <= IDLE;
                    end else if (ack_change) begin
                        done <= 1'b1;
                        status <= cfg_we ? cfg_rdata[2:0] : 3'd0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // fields are loaded a cycle ahead of the toggle and held until the next command
    always_ff @(posedge clk) begin
        if (state == IDLE && start) begin
            cfg_we <= write;
            cfg_addr <= address;
            cfg_wdata <= write_data;
        end
    end

    // handshake toggles
    always_ff @(posedge clk) begin
        if (hold_clear) begin
            cfg_req <= 1'b0;
            ack_seen <= 1'b0;
        end else if (!held) begin
            if (state == LOAD) begin
                cfg_req <= ~cfg_req;
            end
            if (state == WAIT && ack_change) begin
                ack_seen <= ack_sync;
            end
        end
    end

    // read data capture
    logic capture;
    logic read_data_clk;

    assign capture = state == WAIT && !held && ack_change;

    clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        if (capture) begin
            read_data <= cfg_rdata;
        end
    end

endmodule
