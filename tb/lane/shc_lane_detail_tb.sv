`timescale 1ns/1ps

module shc_lane_detail_tb;

  localparam real LanePeriod = 16.275;
  localparam real ResetLength = 400.0;
  localparam int SlotSamples = 4096;
  localparam int SlotWords = 512;
  localparam int BufferWords = 1024;
  localparam int NoFree = -1000000;

  // lane registers
  localparam logic [7:0] LaneStatus = 8'h01;
  localparam logic [7:0] LaneSearch = 8'h03;
  localparam logic [7:0] LaneSearchThreshold = 8'h04;
  localparam logic [7:0] LaneSearchResult = 8'h05;
  localparam logic [7:0] LanePeakEnergy = 8'h06;
  localparam logic [7:0] LaneCodePhase = 8'h07;
  localparam logic [7:0] LaneTagRef = 8'h08;
  localparam logic [7:0] LaneEnable = 8'h09;
  localparam logic [7:0] LaneOrder = 8'h0A;
  localparam logic [7:0] LaneCodes = 8'h0B;
  localparam logic [7:0] LaneLoop = 8'h0D;

  // stimulus
  localparam int CodePhase = 100;
  localparam logic [7:0] FirstTag = 8'd250;
  localparam logic [15:0] OrderReset = 16'h0001;
  localparam logic [15:0] OrderFour = 16'h000F;
  localparam int ChannelCodes [4] = '{0, 5, 10, 3};
  localparam int Amplitude = 300;
  localparam int SearchWindows [2] = '{3000, 700};
  localparam int SearchPeaks [2] = '{16 * 5 + 15, 16 * 12 + 14};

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
  string test_name;
  int failures;
  bit ack_seen;

  // lane side: rising edges since the reset release, samples and pointers
  bit released;
  int edges;
  int sample_mode;
  int signal_phase;
  bit code_i [2048];
  bit code_q [2048];
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  int free_at;

  // slots of the run
  int first_slot;
  int start_slot;
  logic [7:0] start_tag;
  int first_offset;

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

  function automatic int modulo(int value, int base);
    int result;
    result = value % base;
    return result < 0 ? result + base : result;
  endfunction

  // count of the sample taken at the last rising edge; count 0 is the third edge after the release
  function automatic int sample_count();
    return edges - 3;
  endfunction

  function automatic int slot_first(int slot);
    return CodePhase + SlotSamples * slot;
  endfunction

  function automatic int slot_of(int count);
    return (count - CodePhase) >= 0 ? (count - CodePhase) / SlotSamples : -1;
  endfunction

  function automatic logic [7:0] tag_of(int slot);
    return 8'(FirstTag + 8'(slot - first_slot));
  endfunction

  // scrambling code of the slot's chips
  function automatic void make_code();
    logic [10:0] a;
    logic [10:0] b;
    a = 11'h001;
    b = 11'h7FF;
    for (int chip = 0; chip < 2048; chip++) begin
      code_i[chip] = a[0];
      code_q[chip] = b[0];
      a = {a[0] ^ a[2], a[10:1]};
      b = {b[0] ^ b[2] ^ b[5] ^ b[8], b[10:1]};
    end
  endfunction

  // samples: a fixed scramble of the count, or the code alone at signal_phase
  function automatic logic [19:0] scramble(int count);
    logic [31:0] mix;
    mix = 32'(count) * 32'h9E37_79B1;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h85EB_CA77;
    mix = mix ^ (mix >> 13);
    return mix[19:0];
  endfunction

  function automatic logic [19:0] sample_at(int count);
    int chip;
    if (sample_mode == 0)
      return scramble(count);
    chip = modulo(count - signal_phase, SlotSamples) >> 1;
    return {10'(code_i[chip] ? -Amplitude : Amplitude), 10'(code_q[chip] ? -Amplitude : Amplitude)};
  endfunction

  function automatic logic signed [11:0] saturate_12(longint value);
    if (value > 2047)
      return 12'sd2047;
    if (value < -2048)
      return -12'sd2048;
    return 12'(value);
  endfunction

  // buffer word of symbol index of a slot, four channels at SF 16, derotator phase 0
  function automatic logic [31:0] expected_word(int slot, int index);
    int symbol;
    int channel;
    int mask;
    longint sum_i;
    longint sum_q;
    symbol = index / 4;
    channel = index % 4;
    mask = 0;
    for (int i = 0; i < 4; i++)
      if (ChannelCodes[channel] & (1 << i))
        mask = mask | (8 >> i);
    sum_i = 0;
    sum_q = 0;
    for (int chip = 0; chip < 16; chip++) begin
      logic [19:0] sample;
      int rotated_i;
      int rotated_q;
      int code_value_i;
      int code_value_q;
      int sign;
      int slot_chip;
      slot_chip = 16 * symbol + chip;
      sample = scramble(slot_first(slot) + 2 * slot_chip);
      rotated_i = (int'($signed(sample[19:10])) * 2047) >>> 10;
      rotated_q = (int'($signed(sample[9:0])) * 2047) >>> 10;
      code_value_i = code_i[slot_chip] ? -1 : 1;
      code_value_q = code_q[slot_chip] ? -1 : 1;
      sign = $countones(chip & mask) % 2 ? -1 : 1;
      sum_i += sign * (rotated_i * code_value_i + rotated_q * code_value_q);
      sum_q += sign * (rotated_q * code_value_i - rotated_i * code_value_q);
    end
    return {saturate_12(sum_i >>> 4), saturate_12(sum_q >>> 4), tag_of(slot)};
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
    #(3000000.0);
    fail($sformatf("watchdog: lane count %0d, write pointer %0d, read pointer %0d", sample_count(),
                   write_pointer, read_pointer));
    finish_run();
  end

  // lane side, at every falling edge: edge count, the next sample, the write pointer and a
  // scheduled step of the read pointer
  always @(negedge lane_clk) begin
    logic [19:0] sample;
    if (released)
      edges++;
    sample = released ? sample_at(sample_count() + 1) : 20'h0;
    sample_i = sample[19:10];
    sample_q = sample[9:0];
    write_pointer = gray_to_binary(wr_gray);
    if (free_at >= 0 && sample_count() + 1 == free_at) begin
      read_pointer = read_pointer + 11'd1;
      rd_gray = read_pointer ^ (read_pointer >> 1);
      free_at = -1;
    end
  end

  task automatic wait_count(int count);
    while (sample_count() < count)
      @(negedge lane_clk);
  endtask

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

  // one buffer word through the read port, on rd_data two core cycles after the request
  task automatic read_word(input int address, output logic [31:0] data);
    @(negedge core_clk);
    rd_en = 1'b1;
    rd_addr = 10'(address);
    @(negedge core_clk);
    rd_en = 1'b0;
    @(negedge core_clk);
    data = rd_data;
  endtask

  task automatic check_words(int slot, int first_address, int count);
    logic [31:0] data;
    logic [31:0] expected;
    for (int index = 0; index < count; index++) begin
      read_word(modulo(first_address + index, BufferWords), data);
      expected = expected_word(slot, index);
      if (data !== expected)
        fail($sformatf("slot tag %0d word %0d at address %0d reads %08h, expected %08h", tag_of(slot), index,
                       modulo(first_address + index, BufferWords), data, expected));
    end
  endtask

  // start and order change at one tag
  task automatic run_order_and_start();
    logic [31:0] data;
    int count;

    write_ok(LaneLoop, 32'h2000_4000);
    write_ok(LaneCodes, {8'd0, 8'(ChannelCodes[3]), 8'(ChannelCodes[2]), 8'(ChannelCodes[1])});
    write_ok(LaneCodePhase, 32'h0001_0000 | CodePhase);
    wait_count(CodePhase + 16);
    first_slot = slot_of(sample_count());
    write_ok(LaneTagRef, {24'(slot_first(first_slot)), FirstTag});

    start_slot = slot_of(sample_count()) + 3;
    start_tag = tag_of(start_slot);
    write_ok(LaneEnable, 32'h100 | start_tag);
    write_ok(LaneOrder, {8'd0, start_tag, OrderFour});
    $display("lane locked at code phase %0d, start and order at tag %0d", CodePhase, start_tag);

    // a write in the slot before the activation tag
    wait_count(slot_first(start_slot - 1) + SlotSamples / 2);
    write_ok(LaneSearchThreshold, 28'(Amplitude * Amplitude * 8));
    read_register(LaneOrder, data);
    if (data[15:0] !== OrderReset)
      fail($sformatf("ORDER reads %04h after a write in the slot before its activation tag, expected %04h",
                     data[15:0], OrderReset));
    read_register(LaneStatus, data);
    if (data[7] !== 1'b1 || data[2:0] !== 3'b111 || data[15:8] !== 8'(start_tag - 8'd1))
      fail($sformatf("STATUS %08h in the slot before the start, expected locked, started, tag %0d and an order pending",
                     data, 8'(start_tag - 8'd1)));

    // the start slot, and the offset of its first word on wr_gray
    wait_count(slot_first(start_slot) - 1);
    if (write_pointer !== 11'd0)
      fail($sformatf("write pointer %0d before the start slot", write_pointer));
    count = -1;
    while (count < 0 && sample_count() < slot_first(start_slot) + 1024) begin
      @(negedge lane_clk);
      if (write_pointer != 11'd0)
        count = sample_count() - slot_first(start_slot);
    end
    if (count < 0)
      fail("no word of the start slot on wr_gray");
    first_offset = count;
    $display("first word of the start slot on wr_gray %0d samples into the slot", first_offset);
    read_register(LaneOrder, data);
    if (data[15:0] !== OrderFour)
      fail($sformatf("ORDER reads %04h in its activation slot, expected %04h", data[15:0], OrderFour));
    read_register(LaneStatus, data);
    if (data[7] !== 1'b0 || data[15:8] !== start_tag)
      fail($sformatf("STATUS %08h in the start slot, expected tag %0d and no order pending", data, start_tag));
  endtask

  // a slot's last words reach wr_gray 32 samples before the next slot's first ones, so the words
  // of a slot are counted between marks halfway
  function automatic int mark(int slot);
    return slot_first(slot) + first_offset - 16;
  endfunction

  // buffer full at a slot's first symbol, and one word freed at an offset from the slot's first
  // sample; the trial ends early enough to schedule the next slot's free
  task automatic trial(input int slot, input int offset, output int written);
    logic [31:0] data;
    logic [10:0] start_pointer;
    free_at = offset == NoFree ? -1 : slot_first(slot) + offset;
    wait_count(mark(slot));
    start_pointer = write_pointer;
    wait_count(slot_first(slot) + first_offset + 64);
    written = int'(11'(write_pointer - start_pointer));
    if (written > 1)
      fail($sformatf("slot tag %0d: %0d words written into one free word", tag_of(slot), written));
    if (written == 1) begin
      read_word(int'(start_pointer[9:0]), data);
      if (data !== expected_word(slot, 0))
        fail($sformatf("slot tag %0d wrote %08h after an overflow, expected its first symbol %08h", tag_of(slot),
                       data, expected_word(slot, 0)));
    end
    wait_count(slot_first(slot + 1) + first_offset - 80);
    if (11'(write_pointer - start_pointer) != 11'(written))
      fail($sformatf("slot tag %0d went on writing after an overflow", tag_of(slot)));
    if (offset != NoFree)
      $display("slot tag %0d: word freed %0d samples into the slot, %0d written", tag_of(slot), offset, written);
  endtask

  // a trial slot must start with the buffer full; a slot with one free word writes its first symbol
  task automatic next_full_slot(inout int slot);
    int written;
    while (11'(write_pointer - read_pointer) != 11'(BufferWords)) begin
      trial(slot, NoFree, written);
      if (written != 1)
        fail($sformatf("slot tag %0d wrote %0d words into one free word, expected its first symbol", tag_of(slot),
                       written));
      slot++;
    end
  endtask

  // overflow at the first batch of a slot: the four symbols that end on chip 15 leave one a
  // cycle, and only the first of them decides whether the slot is written
  task automatic run_overflow();
    logic [31:0] data;
    int slot;
    int early;
    int late;
    int middle;
    int written;

    wait_count(mark(start_slot + 1));
    if (write_pointer !== 11'(SlotWords))
      fail($sformatf("start slot wrote %0d words, expected %0d", write_pointer, SlotWords));
    check_words(start_slot, 0, SlotWords);

    slot = start_slot + 2;
    wait_count(mark(slot));
    if (write_pointer !== 11'(BufferWords))
      fail($sformatf("two slots wrote %0d words, expected %0d", write_pointer, BufferWords));
    wait_count(slot_first(slot) + first_offset + 64);
    if (write_pointer !== 11'(BufferWords))
      fail($sformatf("slot tag %0d wrote into a full buffer", tag_of(slot)));
    read_register(LaneStatus, data);
    if (data[6] !== 1'b1)
      fail($sformatf("STATUS %08h after a slot that found the buffer full, expected overflow", data));
    check_words(start_slot + 1, SlotWords, SlotWords);
    wait_count(slot_first(slot + 1) + first_offset - 80);
    if (write_pointer !== 11'(BufferWords))
      fail($sformatf("slot tag %0d went on writing into a full buffer", tag_of(slot)));
    slot++;

    // the latest free that the first symbol still sees, then one sample later
    late = first_offset;
    early = first_offset - 8;
    written = 0;
    while (written == 0 && early >= first_offset - 64) begin
      trial(slot, early, written);
      slot++;
      next_full_slot(slot);
      if (written == 0)
        early = early - 8;
    end
    if (written == 0)
      fail("no free before the first symbol let it be written");
    while (late - early > 1) begin
      middle = (early + late) / 2;
      trial(slot, middle, written);
      slot++;
      next_full_slot(slot);
      if (written == 1)
        early = middle;
      else
        late = middle;
    end
    trial(slot, late, written);
    if (written != 0)
      fail($sformatf("a free %0d samples into the slot, after the first symbol, let %0d words in", late, written));
    slot++;
    $display("first symbol sees a free up to %0d samples into the slot", early);

    write_ok(LaneEnable, {23'd0, 1'b0, start_tag});
    wait_count(slot_first(slot_of(sample_count()) + 1) + 64);
    read_register(LaneStatus, data);
    if (data[1] !== 1'b0)
      fail($sformatf("STATUS %08h after a disable and a slot boundary, expected stopped", data));
  endtask

  // searches whose peaks lie on the last two hypotheses of a dwell
  task automatic run_search(int number);
    logic [31:0] data;
    int window;
    int peak;
    int phase;
    longint lowest;
    longint highest;

    window = SearchWindows[number];
    peak = SearchPeaks[number];
    phase = modulo(window + peak, SlotSamples);
    signal_phase = phase;
    sample_mode = 1;
    repeat (16)
      @(negedge lane_clk);
    write_ok(LaneSearch, 32'h0001_0000 | window);

    data = '0;
    for (int poll = 0; poll < 400 && data[4] !== 1'b1; poll++) begin
      repeat (64)
        @(negedge lane_clk);
      read_register(LaneStatus, data);
    end
    if (data[5:0] !== 6'b110001 || data[27:16] !== 12'(phase))
      fail($sformatf("STATUS %08h after a search with its peak at hypothesis %0d, expected done, found and locked at %0d",
                     data, peak, phase));
    read_register(LaneSearchResult, data);
    if (data[9:0] !== {2'b11, 8'(peak)})
      fail($sformatf("SEARCH_RESULT %03h, expected done, found and hypothesis %0d", data[9:0], peak));

    // one block at derotator phase 0: 4 * Amplitude on I within rounding, nothing on Q
    lowest = longint'(4 * Amplitude - 3) * (4 * Amplitude - 3);
    highest = longint'(4 * Amplitude + 1) * (4 * Amplitude + 1);
    read_register(LanePeakEnergy, data);
    if (longint'(data[27:0]) < lowest || longint'(data[27:0]) > highest)
      fail($sformatf("PEAK_ENERGY %0d at hypothesis %0d, expected %0d to %0d", data[27:0], peak, lowest, highest));
    $display("search over window %0d: hypothesis %0d, energy %0d", window, peak, data[27:0]);
  endtask

  task automatic finish_run();
    $display("run %s: %0d failures, %0.1f us", test_name, failures, $realtime / 1000.0);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%s failed with %0d mismatches", test_name, failures);
    end
    $finish;
  endtask

  initial begin : main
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
    released = 0;
    edges = 0;
    sample_mode = 0;
    signal_phase = 0;
    write_pointer = '0;
    read_pointer = '0;
    free_at = -1;
    first_slot = 0;
    start_slot = 0;
    start_tag = '0;
    first_offset = 0;
    make_code();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "edges";
    if (test_name != "edges") begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end

    #(ResetLength);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge lane_clk);
    #1.0;
    lane_rst_n = 1'b1;
    released = 1;
    repeat (10)
      @(negedge lane_clk);

    run_order_and_start();
    run_overflow();
    run_search(0);
    run_search(1);
    finish_run();
  end

endmodule
