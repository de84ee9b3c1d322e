`timescale 1ns/1ps

module shc_lane_tb;

  localparam real LanePeriod = 16.275;
  localparam real MinimumReset = 200.0;
  localparam int SlotWords = 512;
  localparam int BufferWords = 1024;
  localparam string ParamsFile = "tests/cases/config/params.txt";

  // lane registers
  localparam logic [7:0] LaneId = 8'h00;
  localparam logic [7:0] LaneStatus = 8'h01;
  localparam logic [7:0] LaneCodePhase = 8'h07;
  localparam logic [7:0] LaneTagRef = 8'h08;
  localparam logic [7:0] LaneEnable = 8'h09;
  localparam logic [7:0] LaneOrder = 8'h0A;
  localparam logic [7:0] LaneSampleCount = 8'h0E;

  logic lane_clk;
  logic lane_rst_n;
  logic core_clk;
  logic core_rst_n;
  logic [9:0] sample_i;
  logic [9:0] sample_q;
  wire  [23:0] steer;
  wire  [3:0] scan_out;
  logic rd_en;
  logic [9:0] rd_addr;
  wire  [31:0] rd_data;
  wire  [10:0] wr_gray;
  logic [10:0] rd_gray;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire  cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  locked;

  shc_lane dut (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .steer      (steer),
    .scan_in    (4'b0000),
    .scan_out   (scan_out),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .wr_gray    (wr_gray),
    .rd_gray    (rd_gray),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .locked     (locked),
    .scan_en    (1'b0),
    .test_mode  (1'b0)
  );

  real core_period;
  logic [31:0] lane_id;
  int failures;
  bit ack_seen;
  logic [7:0] start_tag;

  // reader state on the core clock
  logic [10:0] wr_gray_stage [2];
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  int next_read;
  bit reading;
  bit following;
  int again [$];
  bit issued [2];
  logic [31:0] issued_word [2];
  logic [31:0] shown_word;
  bit shown;
  int reads_checked;
  int hold_cycles;

  function automatic void fail(string text);
    if (failures < 20)
      $display("MISMATCH at %0.3f us: %s", $realtime / 1000.0, text);
    failures++;
  endfunction

  function automatic logic [10:0] gray_to_binary(logic [10:0] gray);
    logic [10:0] binary;
    binary[10] = gray[10];
    for (int i = 9; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // the lane writes every symbol of zero samples as I = Q = 0 and the slot's tag
  function automatic logic [31:0] word_of(int index);
    return {24'h0, 8'(start_tag + 8'(index / SlotWords))};
  endfunction

  // LANE_ID of the release under test, as the model writes it for the top's bench
  function automatic bit read_lane_id(output logic [31:0] value);
    int fd;
    string line;
    string key;
    longint number;

    value = 'x;
    fd = $fopen(ParamsFile, "r");
    if (fd == 0)
      return 0;
    while ($fgets(line, fd) > 0) begin
      key = "";
      if ($sscanf(line, "%s %d", key, number) == 2 && key == "lane_id") begin
        value = 32'(number);
        $fclose(fd);
        return 1;
      end
    end
    $fclose(fd);
    return 0;
  endfunction

  // clocks
  /* verilator lint_off ZERODLY */
  initial begin
    lane_clk = 1'b0;
    forever begin
      #(LanePeriod / 2.0);
      lane_clk = ~lane_clk;
    end
  end

  initial begin
    real next_edge;

    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    next_edge = 1.3 + core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge = next_edge + core_period / 2.0;
    end
  end
  /* verilator lint_on ZERODLY */

  // watchdog
  initial begin
    #(1000000.0);
    fail($sformatf("watchdog: %0d reads checked, write pointer %0d, rd_data held for %0d cycles", reads_checked,
                   write_pointer, hold_cycles));
    finish_run();
  end

  // configuration handshake, as the top's bridge drives it
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int cycles;

    @(negedge core_clk);
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_req = ~cfg_req;
    cycles = 0;
    while (cfg_ack === ack_seen && cycles < 1000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cfg_ack !== !ack_seen) begin
      fail($sformatf("register %02h: cfg_ack %b after %0d core cycles", address, cfg_ack, cycles));
      result = 'x;
      return;
    end
    ack_seen = cfg_ack;
    result = cfg_rdata;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, output int status);
    logic [31:0] result;
    access(1, address, data, result);
    status = $isunknown(result) ? -1 : int'(result[7:0]);
  endtask

  task automatic write_ok(input logic [7:0] address, input logic [31:0] data);
    int status;
    write_register(address, data, status);
    if (status != 0)
      fail($sformatf("write of %08h to register %02h: status %0d", data, address, status));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    access(0, address, 32'h0, data);
    if ($isunknown(data))
      fail($sformatf("register %02h reads %08h", address, data));
  endtask

  // every cycle: rd_data shows the word of the read two cycles back, or holds the last one
  always @(negedge core_clk) begin
    if (issued[1]) begin
      shown_word = issued_word[1];
      shown = 1;
      hold_cycles = 0;
      reads_checked++;
    end else if (shown)
      hold_cycles++;
    if (shown && rd_data !== shown_word)
      fail($sformatf("rd_data %08h at rd_addr %03h, %0d cycles after the read, expected %08h", rd_data, rd_addr,
                     hold_cycles + 2, shown_word));
    issued[1] = issued[0];
    issued_word[1] = issued_word[0];

    // the write pointer crosses through two core flops, as into the top
    write_pointer = gray_to_binary(wr_gray_stage[1]);
    wr_gray_stage[1] = wr_gray_stage[0];
    wr_gray_stage[0] = wr_gray;

    // reads in pointer order while words are there, the pointer alone while following, and reads
    // again of words that the pointer has passed
    issued[0] = 0;
    rd_en = 1'b0;
    if (reading && 11'(next_read) != write_pointer) begin
      issue_read(next_read);
      next_read++;
      read_pointer = read_pointer + 11'd1;
    end else if (following && read_pointer != write_pointer)
      read_pointer = read_pointer + 11'd1;
    else if (again.size() > 0)
      issue_read(again.pop_front());
    rd_gray = read_pointer ^ (read_pointer >> 1);
  end

  function automatic void issue_read(int index);
    rd_en = 1'b1;
    rd_addr = 10'(index);
    issued[0] = 1;
    issued_word[0] = word_of(index);
  endfunction

  task automatic finish_run();
    $display("run read_port: %0d reads checked, %0d failures, %0.1f us", reads_checked, failures,
             $realtime / 1000.0);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("read_port failed with %0d mismatches", failures);
    end
    $finish;
  endtask

  initial begin : main
    logic [31:0] data;
    int status;
    int target;

    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    sample_i = '0;
    sample_q = '0;
    rd_en = 1'b0;
    rd_addr = '0;
    rd_gray = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    failures = 0;
    ack_seen = 0;
    start_tag = '0;
    wr_gray_stage[0] = '0;
    wr_gray_stage[1] = '0;
    write_pointer = '0;
    read_pointer = '0;
    next_read = 0;
    reading = 0;
    following = 0;
    issued[0] = 0;
    issued[1] = 0;
    issued_word[0] = '0;
    issued_word[1] = '0;
    shown_word = '0;
    shown = 0;
    reads_checked = 0;
    hold_cycles = 0;
    if (!read_lane_id(lane_id)) begin
      fail($sformatf("%s gives no lane_id", ParamsFile));
      finish_run();
    end

    #(MinimumReset);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10)
      @(negedge lane_clk);

    // four channels at SF 16, 512 words a slot, locked at code phase 0
    read_register(LaneId, data);
    if (data !== lane_id)
      fail($sformatf("LANE_ID reads %08h, expected %08h", data, lane_id));
    write_ok(LaneOrder, 32'h0100_000F);
    write_ok(LaneCodePhase, 32'h0001_0000);
    read_register(LaneSampleCount, data);
    write_ok(LaneTagRef, {data[23:12], 12'h000, 8'h40});

    // start two slots ahead; a slot boundary between the read and the write costs one more try
    status = -1;
    for (int attempt = 0; attempt < 3 && status != 0; attempt++) begin
      read_register(LaneStatus, data);
      if (data[2:0] !== 3'b101)
        fail($sformatf("STATUS %08h before the start, expected locked with a valid tag", data));
      target = int'(data[15:8]) + 2;
      write_register(LaneEnable, 32'h100 | 32'(target & 255), status);
    end
    if (status != 0) begin
      fail("ENABLE refused three times");
      finish_run();
    end
    start_tag = 8'(target);
    $display("lane started at tag %0d", start_tag);

    // every word of the first slot and the first of the upper SRAM
    reading = 1;
    while (next_read <= SlotWords)
      @(negedge core_clk);
    reading = 0;

    // rd_addr stays on word 512 while the lane writes that address again, 1,024 words on
    following = 1;
    while (write_pointer < 11'(SlotWords + BufferWords + 16))
      @(negedge core_clk);
    following = 0;
    wait_core_cycles(4);
    $display("rd_data held word %0d for %0d core cycles while the lane wrote up to word %0d", SlotWords,
             hold_cycles, write_pointer);

    // the same address again, then the lower SRAM and back
    again.push_back(SlotWords + BufferWords);
    again.push_back(BufferWords + 76);
    again.push_back(SlotWords + BufferWords + 1);
    while (again.size() > 0)
      @(negedge core_clk);
    wait_core_cycles(4);
    finish_run();
  end

  task automatic wait_core_cycles(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

endmodule
