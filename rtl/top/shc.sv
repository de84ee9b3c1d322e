module shc (
    input  logic        lane0_clk,
    input  logic        lane1_clk,
    input  logic        lane2_clk,
    input  logic        lane3_clk,
    input  logic        lane0_rst_n,
    input  logic        lane1_rst_n,
    input  logic        lane2_rst_n,
    input  logic        lane3_rst_n,
    input  logic [9:0]  lane0_sample_i,
    input  logic [9:0]  lane0_sample_q,
    input  logic [9:0]  lane1_sample_i,
    input  logic [9:0]  lane1_sample_q,
    input  logic [9:0]  lane2_sample_i,
    input  logic [9:0]  lane2_sample_q,
    input  logic [9:0]  lane3_sample_i,
    input  logic [9:0]  lane3_sample_q,
    output logic [23:0] lane0_steer,
    output logic [23:0] lane1_steer,
    output logic [23:0] lane2_steer,
    output logic [23:0] lane3_steer,
    input  logic [3:0]  lane0_scan_in,
    output logic [3:0]  lane0_scan_out,
    input  logic [3:0]  lane1_scan_in,
    output logic [3:0]  lane1_scan_out,
    input  logic [3:0]  lane2_scan_in,
    output logic [3:0]  lane2_scan_out,
    input  logic [3:0]  lane3_scan_in,
    output logic [3:0]  lane3_scan_out,
    input  logic [31:0] cmd_data,
    input  logic        cmd_valid,
    output logic        cmd_ready,
    output logic [31:0] rsp_data,
    output logic        rsp_valid,
    input  logic        rsp_ready,
    output logic [31:0] axis_tdata,
    output logic [7:0]  axis_tuser,
    output logic        axis_tlast,
    output logic        axis_tvalid,
    input  logic        axis_tready,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    logic             core_clock;
    logic             core_reset_n;
    logic [3:0]       lane_clock;

    // lane interfaces
    logic [3:0]       rd_en;
    logic [3:0][9:0]  rd_addr;
    logic [3:0][31:0] rd_data;
    logic [3:0][10:0] wr_gray;
    logic [3:0][10:0] rd_gray;
    logic [3:0]       cfg_req;
    logic [3:0]       cfg_we;
    logic [3:0][7:0]  cfg_addr;
    logic [3:0][31:0] cfg_wdata;
    logic [3:0]       cfg_ack;
    logic [3:0][31:0] cfg_rdata;
    logic [3:0]       locked;

    // readers and bridges
    logic [3:0]       held;
    logic [3:0]       hold_clear;
    logic [3:0]       lane_locked;
    logic [3:0][10:0] fill;
    logic [3:0]       nonempty;
    logic [3:0]       near_full;
    logic [3:0]       head_valid;
    logic [3:0][7:0]  head_tag;
    logic [7:0]       read_tag;
    logic [1:0]       fetch_branch;
    logic [3:0]       read;
    logic [3:0]       peek;
    logic [3:0]       skip;
    logic [3:0]       bridge_start;
    logic             bridge_write;
    logic [7:0]       bridge_address;
    logic [31:0]      bridge_write_data;
    logic [3:0]       bridge_done;
    logic [3:0][2:0]  bridge_status;
    logic [3:0][31:0] bridge_read_data;

    // combining control
    logic             combining;
    logic [7:0]       cp_tag;
    logic [8:0]       cp_index;
    logic [3:0]       active;
    logic [3:0]       joining;
    logic [15:0]      order;
    logic [19:0]      event_set;
    logic [3:0]       activate;
    logic [3:0]       join_request;
    logic [7:0]       join_tag;
    logic [3:0]       stop_request;
    logic             order_immediate;
    logic             order_arm;
    logic [15:0]      order_value;
    logic [7:0]       order_tag;
    logic [1:0]       credit_return;
    logic [3:0]       k1;
    logic [3:0]       k2;
    logic [3:0]       out_shift;

    // symbol pipeline
    logic             issue_valid;
    logic [1:0]       issue_branch;
    logic             issue_pilot;
    logic             entry_present;
    logic             entry_valid;
    logic [1:0]       entry_branch;
    logic             entry_pilot;
    logic             entry_cp_last;
    logic             entry_slot_last;
    logic             entry_close;
    logic [7:0]       entry_tag;
    logic             pilot_read_valid;
    logic [1:0]       pilot_read_branch;
    logic             z_present;
    logic             z_valid;
    logic [1:0]       z_branch;
    logic             z_pilot;
    logic             z_cp_last;
    logic             z_slot_last;
    logic             z_close;
    logic [7:0]       z_tag;
    logic [12:0]      z_i;
    logic [12:0]      z_q;
    logic [3:0][11:0] weight;
    logic             combined_event;
    logic             combined_valid;
    logic             combined_slot_end;
    logic [7:0]       combined_tag;
    logic [15:0]      combined_i;
    logic [15:0]      combined_q;

    assign scan_out = 4'd0;

    // clock roots, scan clock in test mode
    clock_mux u_core_clock_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (core_clock)
    );

    clock_mux u_lane0_clock_mux (
        .clk0    (lane0_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (lane_clock[0])
    );

    clock_mux u_lane1_clock_mux (
        .clk0    (lane1_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (lane_clock[1])
    );

    clock_mux u_lane2_clock_mux (
        .clk0    (lane2_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (lane_clock[2])
    );

    clock_mux u_lane3_clock_mux (
        .clk0    (lane3_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (lane_clock[3])
    );

    reset_sync u_core_reset_sync (
        .clk       (core_clock),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    // lane partitions
    shc_lane u_lane0 (
        .lane_clk   (lane_clock[0]),
        .lane_rst_n (lane0_rst_n),
        .sample_i   (lane0_sample_i),
        .sample_q   (lane0_sample_q),
        .steer      (lane0_steer),
        .scan_in    (lane0_scan_in),
        .scan_out   (lane0_scan_out),
        .core_clk   (core_clock),
        .core_rst_n (core_rst_n),
        .rd_en      (rd_en[0]),
        .rd_addr    (rd_addr[0]),
        .rd_data    (rd_data[0]),
        .wr_gray    (wr_gray[0]),
        .rd_gray    (rd_gray[0]),
        .cfg_req    (cfg_req[0]),
        .cfg_we     (cfg_we[0]),
        .cfg_addr   (cfg_addr[0]),
        .cfg_wdata  (cfg_wdata[0]),
        .cfg_ack    (cfg_ack[0]),
        .cfg_rdata  (cfg_rdata[0]),
        .locked     (locked[0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode)
    );

    shc_lane u_lane1 (
        .lane_clk   (lane_clock[1]),
        .lane_rst_n (lane1_rst_n),
        .sample_i   (lane1_sample_i),
        .sample_q   (lane1_sample_q),
        .steer      (lane1_steer),
        .scan_in    (lane1_scan_in),
        .scan_out   (lane1_scan_out),
        .core_clk   (core_clock),
        .core_rst_n (core_rst_n),
        .rd_en      (rd_en[1]),
        .rd_addr    (rd_addr[1]),
        .rd_data    (rd_data[1]),
        .wr_gray    (wr_gray[1]),
        .rd_gray    (rd_gray[1]),
        .cfg_req    (cfg_req[1]),
        .cfg_we     (cfg_we[1]),
        .cfg_addr   (cfg_addr[1]),
        .cfg_wdata  (cfg_wdata[1]),
        .cfg_ack    (cfg_ack[1]),
        .cfg_rdata  (cfg_rdata[1]),
        .locked     (locked[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode)
    );

    shc_lane u_lane2 (
        .lane_clk   (lane_clock[2]),
        .lane_rst_n (lane2_rst_n),
        .sample_i   (lane2_sample_i),
        .sample_q   (lane2_sample_q),
        .steer      (lane2_steer),
        .scan_in    (lane2_scan_in),
        .scan_out   (lane2_scan_out),
        .core_clk   (core_clock),
        .core_rst_n (core_rst_n),
        .rd_en      (rd_en[2]),
        .rd_addr    (rd_addr[2]),
        .rd_data    (rd_data[2]),
        .wr_gray    (wr_gray[2]),
        .rd_gray    (rd_gray[2]),
        .cfg_req    (cfg_req[2]),
        .cfg_we     (cfg_we[2]),
        .cfg_addr   (cfg_addr[2]),
        .cfg_wdata  (cfg_wdata[2]),
        .cfg_ack    (cfg_ack[2]),
        .cfg_rdata  (cfg_rdata[2]),
        .locked     (locked[2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode)
    );

    shc_lane u_lane3 (
        .lane_clk   (lane_clock[3]),
        .lane_rst_n (lane3_rst_n),
        .sample_i   (lane3_sample_i),
        .sample_q   (lane3_sample_q),
        .steer      (lane3_steer),
        .scan_in    (lane3_scan_in),
        .scan_out   (lane3_scan_out),
        .core_clk   (core_clock),
        .core_rst_n (core_rst_n),
        .rd_en      (rd_en[3]),
        .rd_addr    (rd_addr[3]),
        .rd_data    (rd_data[3]),
        .wr_gray    (wr_gray[3]),
        .rd_gray    (rd_gray[3]),
        .cfg_req    (cfg_req[3]),
        .cfg_we     (cfg_we[3]),
        .cfg_addr   (cfg_addr[3]),
        .cfg_wdata  (cfg_wdata[3]),
        .cfg_ack    (cfg_ack[3]),
        .cfg_rdata  (cfg_rdata[3]),
        .locked     (locked[3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode)
    );

    // core side of each lane interface
    buf_reader u_buf_reader0 (
        .clk            (core_clock),
        .core_rst_pin_n (core_rst_n),
        .lane_rst_pin_n (lane0_rst_n),
        .read           (read[0]),
        .peek           (peek[0]),
        .skip           (skip[0]),
        .held           (held[0]),
        .hold_clear     (hold_clear[0]),
        .lane_locked    (lane_locked[0]),
        .fill           (fill[0]),
        .nonempty       (nonempty[0]),
        .near_full      (near_full[0]),
        .head_valid     (head_valid[0]),
        .head_tag       (head_tag[0]),
        .rd_en          (rd_en[0]),
        .rd_addr        (rd_addr[0]),
        .rd_tag         (rd_data[0][7:0]),
        .wr_gray        (wr_gray[0]),
        .rd_gray        (rd_gray[0]),
        .locked         (locked[0]),
        .scan_en        (scan_en)
    );

    lane_cfg_bridge u_cfg_bridge0 (
        .clk        (core_clock),
        .rst_n      (core_reset_n),
        .held       (held[0]),
        .hold_clear (hold_clear[0]),
        .start      (bridge_start[0]),
        .write      (bridge_write),
        .address    (bridge_address),
        .write_data (bridge_write_data),
        .done       (bridge_done[0]),
        .status     (bridge_status[0]),
        .read_data  (bridge_read_data[0]),
        .cfg_req    (cfg_req[0]),
        .cfg_we     (cfg_we[0]),
        .cfg_addr   (cfg_addr[0]),
        .cfg_wdata  (cfg_wdata[0]),
        .cfg_ack    (cfg_ack[0]),
        .cfg_rdata  (cfg_rdata[0]),
        .scan_en    (scan_en)
    );

    buf_reader u_buf_reader1 (
        .clk            (core_clock),
        .core_rst_pin_n (core_rst_n),
        .lane_rst_pin_n (lane1_rst_n),
        .read           (read[1]),
        .peek           (peek[1]),
        .skip           (skip[1]),
        .held           (held[1]),
        .hold_clear     (hold_clear[1]),
        .lane_locked    (lane_locked[1]),
        .fill           (fill[1]),
        .nonempty       (nonempty[1]),
        .near_full      (near_full[1]),
        .head_valid     (head_valid[1]),
        .head_tag       (head_tag[1]),
        .rd_en          (rd_en[1]),
        .rd_addr        (rd_addr[1]),
        .rd_tag         (rd_data[1][7:0]),
        .wr_gray        (wr_gray[1]),
        .rd_gray        (rd_gray[1]),
        .locked         (locked[1]),
        .scan_en        (scan_en)
    );

    lane_cfg_bridge u_cfg_bridge1 (
        .clk        (core_clock),
        .rst_n      (core_reset_n),
        .held       (held[1]),
        .hold_clear (hold_clear[1]),
        .start      (bridge_start[1]),
        .write      (bridge_write),
        .address    (bridge_address),
        .write_data (bridge_write_data),
        .done       (bridge_done[1]),
        .status     (bridge_status[1]),
        .read_data  (bridge_read_data[1]),
        .cfg_req    (cfg_req[1]),
        .cfg_we     (cfg_we[1]),
        .cfg_addr   (cfg_addr[1]),
        .cfg_wdata  (cfg_wdata[1]),
        .cfg_ack    (cfg_ack[1]),
        .cfg_rdata  (cfg_rdata[1]),
        .scan_en    (scan_en)
    );

    buf_reader u_buf_reader2 (
        .clk            (core_clock),
        .core_rst_pin_n (core_rst_n),
        .lane_rst_pin_n (lane2_rst_n),
        .read           (read[2]),
        .peek           (peek[2]),
        .skip           (skip[2]),
        .held           (held[2]),
        .hold_clear     (hold_clear[2]),
        .lane_locked    (lane_locked[2]),
        .fill           (fill[2]),
        .nonempty       (nonempty[2]),
        .near_full      (near_full[2]),
        .head_valid     (head_valid[2]),
        .head_tag       (head_tag[2]),
        .rd_en          (rd_en[2]),
        .rd_addr        (rd_addr[2]),
        .rd_tag         (rd_data[2][7:0]),
        .wr_gray        (wr_gray[2]),
        .rd_gray        (rd_gray[2]),
        .locked         (locked[2]),
        .scan_en        (scan_en)
    );

    lane_cfg_bridge u_cfg_bridge2 (
        .clk        (core_clock),
        .rst_n      (core_reset_n),
        .held       (held[2]),
        .hold_clear (hold_clear[2]),
        .start      (bridge_start[2]),
        .write      (bridge_write),
        .address    (bridge_address),
        .write_data (bridge_write_data),
        .done       (bridge_done[2]),
        .status     (bridge_status[2]),
        .read_data  (bridge_read_data[2]),
        .cfg_req    (cfg_req[2]),
        .cfg_we     (cfg_we[2]),
        .cfg_addr   (cfg_addr[2]),
        .cfg_wdata  (cfg_wdata[2]),
        .cfg_ack    (cfg_ack[2]),
        .cfg_rdata  (cfg_rdata[2]),
        .scan_en    (scan_en)
    );

    buf_reader u_buf_reader3 (
        .clk            (core_clock),
        .core_rst_pin_n (core_rst_n),
        .lane_rst_pin_n (lane3_rst_n),
        .read           (read[3]),
        .peek           (peek[3]),
        .skip           (skip[3]),
        .held           (held[3]),
        .hold_clear     (hold_clear[3]),
        .lane_locked    (lane_locked[3]),
        .fill           (fill[3]),
        .nonempty       (nonempty[3]),
        .near_full      (near_full[3]),
        .head_valid     (head_valid[3]),
        .head_tag       (head_tag[3]),
        .rd_en          (rd_en[3]),
        .rd_addr        (rd_addr[3]),
        .rd_tag         (rd_data[3][7:0]),
        .wr_gray        (wr_gray[3]),
        .rd_gray        (rd_gray[3]),
        .locked         (locked[3]),
        .scan_en        (scan_en)
    );

    lane_cfg_bridge u_cfg_bridge3 (
        .clk        (core_clock),
        .rst_n      (core_reset_n),
        .held       (held[3]),
        .hold_clear (hold_clear[3]),
        .start      (bridge_start[3]),
        .write      (bridge_write),
        .address    (bridge_address),
        .write_data (bridge_write_data),
        .done       (bridge_done[3]),
        .status     (bridge_status[3]),
        .read_data  (bridge_read_data[3]),
        .cfg_req    (cfg_req[3]),
        .cfg_we     (cfg_we[3]),
        .cfg_addr   (cfg_addr[3]),
        .cfg_wdata  (cfg_wdata[3]),
        .cfg_ack    (cfg_ack[3]),
        .cfg_rdata  (cfg_rdata[3]),
        .scan_en    (scan_en)
    );

    // commands and registers
    cmd_parser u_cmd_parser (
        .clk               (core_clock),
        .rst_n             (core_reset_n),
        .cmd_data          (cmd_data),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .rsp_data          (rsp_data),
        .rsp_valid         (rsp_valid),
        .rsp_ready         (rsp_ready),
        .bridge_start      (bridge_start),
        .bridge_write      (bridge_write),
        .bridge_address    (bridge_address),
        .bridge_write_data (bridge_write_data),
        .bridge_done       (bridge_done),
        .bridge_status     (bridge_status),
        .bridge_read_data  (bridge_read_data),
        .combining         (combining),
        .cp_tag            (cp_tag),
        .cp_index          (cp_index),
        .active            (active),
        .joining           (joining),
        .order             (order),
        .event_set         (event_set),
        .held              (held),
        .fill              (fill),
        .join_request      (join_request),
        .join_tag          (join_tag),
        .stop_request      (stop_request),
        .order_immediate   (order_immediate),
        .order_arm         (order_arm),
        .order_value       (order_value),
        .order_tag         (order_tag),
        .k1                (k1),
        .k2                (k2),
        .out_shift         (out_shift),
        .scan_en           (scan_en)
    );

    // alignment and reading
    aligner u_aligner (
        .clk             (core_clock),
        .rst_n           (core_reset_n),
        .held            (held),
        .lane_locked     (lane_locked),
        .nonempty        (nonempty),
        .near_full       (near_full),
        .head_valid      (head_valid),
        .head_tag        (head_tag),
        .read_tag        (read_tag),
        .read            (read),
        .peek            (peek),
        .skip            (skip),
        .join_request    (join_request),
        .join_tag        (join_tag),
        .stop_request    (stop_request),
        .order_immediate (order_immediate),
        .order_arm       (order_arm),
        .order_value     (order_value),
        .order_tag       (order_tag),
        .credit_return   (credit_return),
        .combining       (combining),
        .cp_tag          (cp_tag),
        .cp_index        (cp_index),
        .active          (active),
        .joining         (joining),
        .order           (order),
        .event_set       (event_set),
        .activate        (activate),
        .issue_valid     (issue_valid),
        .issue_branch    (issue_branch),
        .issue_pilot     (issue_pilot),
        .fetch_branch    (fetch_branch),
        .entry_present   (entry_present),
        .entry_valid     (entry_valid),
        .entry_branch    (entry_branch),
        .entry_pilot     (entry_pilot),
        .entry_cp_last   (entry_cp_last),
        .entry_slot_last (entry_slot_last),
        .entry_close     (entry_close),
        .entry_tag       (entry_tag),
        .scan_en         (scan_en)
    );

    // derotation and phase tracking
    phase_loop u_phase_loop (
        .clk               (core_clock),
        .rst_n             (core_reset_n),
        .k1                (k1),
        .k2                (k2),
        .activate          (activate),
        .issue_valid       (issue_valid),
        .issue_branch      (issue_branch),
        .issue_pilot       (issue_pilot),
        .lane_data         (rd_data),
        .fetch_branch      (fetch_branch),
        .read_tag          (read_tag),
        .entry_present     (entry_present),
        .entry_valid       (entry_valid),
        .entry_branch      (entry_branch),
        .entry_pilot       (entry_pilot),
        .entry_cp_last     (entry_cp_last),
        .entry_slot_last   (entry_slot_last),
        .entry_close       (entry_close),
        .entry_tag         (entry_tag),
        .pilot_read_valid  (pilot_read_valid),
        .pilot_read_branch (pilot_read_branch),
        .z_present         (z_present),
        .z_valid           (z_valid),
        .z_branch          (z_branch),
        .z_pilot           (z_pilot),
        .z_cp_last         (z_cp_last),
        .z_slot_last       (z_slot_last),
        .z_close           (z_close),
        .z_tag             (z_tag),
        .z_i               (z_i),
        .z_q               (z_q),
        .scan_en           (scan_en)
    );

    pilot_history u_pilot_history (
        .clk               (core_clock),
        .rst_n             (core_reset_n),
        .activate          (activate),
        .pilot_read_valid  (pilot_read_valid),
        .pilot_read_branch (pilot_read_branch),
        .pilot_valid       (z_valid && z_pilot),
        .pilot_branch      (z_branch),
        .pilot_value       (z_i),
        .weight            (weight),
        .scan_en           (scan_en)
    );

    // combining and output
    mrc u_mrc (
        .clk               (core_clock),
        .rst_n             (core_reset_n),
        .out_shift         (out_shift),
        .weight            (weight),
        .z_present         (z_present),
        .z_valid           (z_valid),
        .z_branch          (z_branch),
        .z_cp_last         (z_cp_last),
        .z_slot_last       (z_slot_last),
        .z_close           (z_close),
        .z_tag             (z_tag),
        .z_i               (z_i),
        .z_q               (z_q),
        .combined_event    (combined_event),
        .combined_valid    (combined_valid),
        .combined_slot_end (combined_slot_end),
        .combined_tag      (combined_tag),
        .combined_i        (combined_i),
        .combined_q        (combined_q),
        .scan_en           (scan_en)
    );

    slot_stager u_slot_stager (
        .clk               (core_clock),
        .rst_n             (core_reset_n),
        .combined_event    (combined_event),
        .combined_valid    (combined_valid),
        .combined_slot_end (combined_slot_end),
        .combined_tag      (combined_tag),
        .combined_i        (combined_i),
        .combined_q        (combined_q),
        .credit_return     (credit_return),
        .axis_tdata        (axis_tdata),
        .axis_tuser        (axis_tuser),
        .axis_tlast        (axis_tlast),
        .axis_tvalid       (axis_tvalid),
        .axis_tready       (axis_tready),
        .scan_en           (scan_en)
    );

endmodule
