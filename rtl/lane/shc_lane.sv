module shc_lane #(
    parameter int SEARCH_PHASES = 16
) (
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [9:0]  sample_i,
    input  logic [9:0]  sample_q,
    output logic [23:0] steer,
    // scan chains are stitched in the layout flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        rd_en,
    input  logic [9:0]  rd_addr,
    output logic [31:0] rd_data,
    output logic [10:0] wr_gray,
    input  logic [10:0] rd_gray,
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,
    output logic        locked,
    input  logic        scan_en,
    input  logic        test_mode
);

    logic               lane_rst_sync_n;
    logic               interface_pins_n;
    logic               lane_hold_n;
    logic               core_hold_n;

    logic signed [9:0]  captured_i;
    logic signed [9:0]  captured_q;
    logic [23:0]        sample_count;

    logic [11:0]        code_phase;
    logic [7:0]         current_tag;
    logic               slot_run;
    logic               phase_clear;
    logic [23:0]        carrier_freq;
    logic [15:0]        order;
    logic [23:0]        codes;
    logic [23:0]        steer_base;
    logic [4:0]         code_shift;
    logic [4:0]         freq_shift;
    logic [3:0]         sym_shift;
    logic [12:0]        lock_threshold;
    logic               lock_mode;
    logic               lock_lost;
    logic               overflow;

    logic               search_start;
    logic [11:0]        search_window;
    logic [3:0]         search_blocks;
    logic [27:0]        search_threshold;
    logic               search_busy;
    logic               search_done;
    logic               search_found;
    logic [7:0]         search_peak;
    logic [27:0]        search_energy;
    logic               search_lock;
    logic [11:0]        search_phase;

    logic signed [11:0] rotated_i;
    logic signed [11:0] rotated_q;
    logic [11:0]        lookup_count;
    logic [11:0]        rotated_count;

    logic [11:0]        offset;
    logic [1:0]         code_now;
    logic [1:0]         code_next;
    logic [3:0]         chip_sign;
    logic [3:0]         symbol_first;
    logic [3:0]         symbol_last;
    logic [11:0]        slot_sf_codes;

    logic               word_valid;
    logic               word_first;
    logic [31:0]        word_data;
    logic               pilot_ready;
    logic signed [20:0] pilot_i;
    logic signed [20:0] pilot_q;
    logic [2:0]         pilot_sf_code;

    logic [1:0]         write_en;
    logic [8:0]         write_addr;
    logic [31:0]        write_data;
    logic [1:0]         read_en;
    logic [8:0]         read_addr;
    logic [31:0]        read_data0;
    logic [31:0]        read_data1;

    assign scan_out = '0;

    // resets and interface holds
    reset_sync u_lane_reset (
        .clk       (lane_clk),
        .rst_in_n  (lane_rst_n),
        .test_mode (test_mode),
        .rst_out_n (lane_rst_sync_n)
    );

    assign interface_pins_n = lane_rst_n & core_rst_n;

    sync_2ff u_lane_hold_sync (
        .clk      (lane_clk),
        .async_in (interface_pins_n),
        .sync_out (lane_hold_n)
    );

    sync_2ff u_core_hold_sync (
        .clk      (core_clk),
        .async_in (interface_pins_n),
        .sync_out (core_hold_n)
    );

    // lane clock datapath
    sample_capture u_sample_capture (
        .clk          (lane_clk),
        .rst_n        (lane_rst_sync_n),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .captured_i   (captured_i),
        .captured_q   (captured_q),
        .sample_count (sample_count)
    );

    derotator u_derotator (
        .clk           (lane_clk),
        .rst_n         (lane_rst_sync_n),
        .sample_i      (captured_i),
        .sample_q      (captured_q),
        .sample_count  (sample_count[11:0]),
        .carrier_freq  (carrier_freq),
        .phase_clear   (phase_clear),
        .rotated_i     (rotated_i),
        .rotated_q     (rotated_q),
        .lookup_count  (lookup_count),
        .rotated_count (rotated_count)
    );

    code_gen u_code_gen (
        .clk           (lane_clk),
        .rst_n         (lane_rst_sync_n),
        .count         (lookup_count),
        .code_phase    (code_phase),
        .order         (order),
        .codes         (codes),
        .offset        (offset),
        .code_now      (code_now),
        .code_next     (code_next),
        .chip_sign     (chip_sign),
        .symbol_first  (symbol_first),
        .symbol_last   (symbol_last),
        .slot_sf_codes (slot_sf_codes),
        .scan_en       (scan_en)
    );

    searcher #(
        .SEARCH_PHASES (SEARCH_PHASES)
    ) u_searcher (
        .clk             (lane_clk),
        .rst_n           (lane_rst_sync_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .rotated_i       (rotated_i),
        .rotated_q       (rotated_q),
        .rotated_count   (rotated_count),
        .start           (search_start),
        .window          (search_window),
        .blocks          (search_blocks),
        .threshold       (search_threshold),
        .busy            (search_busy),
        .done            (search_done),
        .found           (search_found),
        .peak_hypothesis (search_peak),
        .peak_energy     (search_energy),
        .lock            (search_lock),
        .lock_phase      (search_phase)
    );

    tracker u_tracker (
        .clk            (lane_clk),
        .rst_n          (lane_rst_sync_n),
        .rotated_i      (rotated_i),
        .rotated_q      (rotated_q),
        .offset         (offset),
        .code_now       (code_now),
        .code_next      (code_next),
        .pilot_first    (symbol_first[0]),
        .pilot_last     (symbol_last[0]),
        .pilot_ready    (pilot_ready),
        .pilot_i        (pilot_i),
        .pilot_q        (pilot_q),
        .pilot_sf_code  (pilot_sf_code),
        .slot_run       (slot_run),
        .steer_base     (steer_base),
        .code_shift     (code_shift),
        .freq_shift     (freq_shift),
        .lock_threshold (lock_threshold),
        .lock_mode      (lock_mode),
        .steer          (steer),
        .lock_lost      (lock_lost),
        .scan_en        (scan_en)
    );

    despreader u_despreader (
        .clk           (lane_clk),
        .rst_n         (lane_rst_sync_n),
        .rotated_i     (rotated_i),
        .rotated_q     (rotated_q),
        .offset        (offset),
        .code_now      (code_now),
        .chip_sign     (chip_sign),
        .symbol_first  (symbol_first),
        .symbol_last   (symbol_last),
        .slot_sf_codes (slot_sf_codes),
        .sym_shift     (sym_shift),
        .current_tag   (current_tag),
        .word_valid    (word_valid),
        .word_first    (word_first),
        .word_data     (word_data),
        .pilot_ready   (pilot_ready),
        .pilot_i       (pilot_i),
        .pilot_q       (pilot_q),
        .pilot_sf_code (pilot_sf_code),
        .scan_en       (scan_en)
    );

    buf_writer u_buf_writer (
        .clk        (lane_clk),
        .rst_n      (lane_rst_sync_n),
        .hold       (!lane_hold_n),
        .word_valid (word_valid),
        .word_first (word_first),
        .word_data  (word_data),
        .slot_run   (slot_run),
        .lock_lost  (lock_lost),
        .rd_gray    (rd_gray),
        .wr_gray    (wr_gray),
        .overflow   (overflow),
        .write_en   (write_en),
        .write_addr (write_addr),
        .write_data (write_data)
    );

    lane_cfg u_lane_cfg (
        .clk              (lane_clk),
        .rst_n            (lane_rst_sync_n),
        .hold             (!lane_hold_n),
        .cfg_req          (cfg_req),
        .cfg_we           (cfg_we),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack),
        .cfg_rdata        (cfg_rdata),
        .sample_count     (sample_count),
        .locked           (locked),
        .code_phase       (code_phase),
        .current_tag      (current_tag),
        .slot_run         (slot_run),
        .phase_clear      (phase_clear),
        .carrier_freq     (carrier_freq),
        .order            (order),
        .codes            (codes),
        .steer_base       (steer_base),
        .code_shift       (code_shift),
        .freq_shift       (freq_shift),
        .sym_shift        (sym_shift),
        .lock_threshold   (lock_threshold),
        .lock_mode        (lock_mode),
        .steer            (steer),
        .lock_lost        (lock_lost),
        .overflow         (overflow),
        .search_start     (search_start),
        .search_window    (search_window),
        .search_blocks    (search_blocks),
        .search_threshold (search_threshold),
        .search_busy      (search_busy),
        .search_done      (search_done),
        .search_found     (search_found),
        .search_peak      (search_peak),
        .search_energy    (search_energy),
        .search_lock      (search_lock),
        .search_phase     (search_phase),
        .scan_en          (scan_en)
    );

    // elastic buffer: port A on the lane clock, port B on the core clock
    sram_2p_512x32 u_buffer0 (
        .a_clk   (lane_clk),
        .a_en    (write_en[0]),
        .a_addr  (write_addr),
        .a_wdata (write_data),
        .b_clk   (core_clk),
        .b_en    (read_en[0]),
        .b_addr  (read_addr),
        .b_rdata (read_data0)
    );

    sram_2p_512x32 u_buffer1 (
        .a_clk   (lane_clk),
        .a_en    (write_en[1]),
        .a_addr  (write_addr),
        .a_wdata (write_data),
        .b_clk   (core_clk),
        .b_en    (read_en[1]),
        .b_addr  (read_addr),
        .b_rdata (read_data1)
    );

    buf_read_port u_buf_read_port (
        .clk        (core_clk),
        .hold       (!core_hold_n),
        .rd_en      (rd_en),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data),
        .read_en    (read_en),
        .read_addr  (read_addr),
        .read_data0 (read_data0),
        .read_data1 (read_data1)
    );

endmodule
