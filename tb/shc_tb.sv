`timescale 1ns/1ps

module shc_tb;

  localparam logic [3:0] OpWrite = 4'd1;
  localparam logic [3:0] OpRead = 4'd2;
  localparam logic [3:0] TargetTop = 4'd8;

  // top registers
  localparam logic [7:0] TopId = 8'h00;
  localparam logic [7:0] TopStatus = 8'h01;
  localparam logic [7:0] TopPosition = 8'h02;
  localparam logic [7:0] TopEvents = 8'h03;
  localparam logic [7:0] TopStart = 8'h04;
  localparam logic [7:0] TopStop = 8'h05;
  localparam logic [7:0] TopOrder = 8'h06;
  localparam logic [7:0] TopLoop = 8'h07;
  localparam logic [7:0] TopFill0 = 8'h08;
  localparam logic [7:0] TopScratch = 8'h0C;

  // lane registers
  localparam logic [7:0] LaneId = 8'h00;
  localparam logic [7:0] LaneStatus = 8'h01;
  localparam logic [7:0] LaneCarrierFreq = 8'h02;
  localparam logic [7:0] LaneSearch = 8'h03;
  localparam logic [7:0] LaneSearchThreshold = 8'h04;
  localparam logic [7:0] LaneSearchResult = 8'h05;
  localparam logic [7:0] LanePeakEnergy = 8'h06;
  localparam logic [7:0] LaneCodePhase = 8'h07;
  localparam logic [7:0] LaneTagRef = 8'h08;
  localparam logic [7:0] LaneEnable = 8'h09;
  localparam logic [7:0] LaneOrder = 8'h0A;
  localparam logic [7:0] LaneCodes = 8'h0B;
  localparam logic [7:0] LaneTrack = 8'h0C;
  localparam logic [7:0] LaneLoop = 8'h0D;
  localparam logic [7:0] LaneSampleCount = 8'h0E;
  localparam logic [7:0] LaneSteer = 8'h0F;

  // allowed statuses, bit N for status N
  localparam int Ok = 1 << 0;
  localparam int Bad = 1 << 1;
  localparam int Held = 1 << 2;
  localparam int Refused = 1 << 3;
  localparam int Cut = 1 << 4;
  localparam int Partly = 1 << 5;
  localparam int NoResponse = 1 << 6;

  localparam logic [31:0] LoopMask = 32'h3FFF_F3FF;
  localparam logic [31:0] LoopDefault = 32'h0000_4000;
  localparam logic [31:0] LockMode = 32'h2000_0000;

  localparam real MinimumReset = 200.0;
  localparam int SlotSamples = 4096;

  // clocks, resets and ports
  logic core_clk;
  logic core_rst_n;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  wire  [3:0] lane_clk;
  wire  [3:0] lane_rst_n;
  logic [3:0] lane_reset_request;
  wire  [9:0] sample_i [4];
  wire  [9:0] sample_q [4];
  wire  [23:0] steer [4];
  wire  [3:0] lane_scan_out [4];

  logic [31:0] cmd_data;
  logic cmd_valid;
  wire  cmd_ready;
  wire  [31:0] rsp_data;
  wire  rsp_valid;
  logic rsp_ready;

  wire  [31:0] axis_tdata;
  wire  [7:0] axis_tuser;
  wire  axis_tlast;
  wire  axis_tvalid;
  wire  axis_tready;

  shc dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .lane0_clk         (lane_clk[0]),
    .lane0_rst_n       (lane_rst_n[0]),
    .lane0_sample_i    (sample_i[0]),
    .lane0_sample_q    (sample_q[0]),
    .lane0_steer       (steer[0]),
    .lane0_scan_in     (4'b0000),
    .lane0_scan_out    (lane_scan_out[0]),
    .lane1_clk         (lane_clk[1]),
    .lane1_rst_n       (lane_rst_n[1]),
    .lane1_sample_i    (sample_i[1]),
    .lane1_sample_q    (sample_q[1]),
    .lane1_steer       (steer[1]),
    .lane1_scan_in     (4'b0000),
    .lane1_scan_out    (lane_scan_out[1]),
    .lane2_clk         (lane_clk[2]),
    .lane2_rst_n       (lane_rst_n[2]),
    .lane2_sample_i    (sample_i[2]),
    .lane2_sample_q    (sample_q[2]),
    .lane2_steer       (steer[2]),
    .lane2_scan_in     (4'b0000),
    .lane2_scan_out    (lane_scan_out[2]),
    .lane3_clk         (lane_clk[3]),
    .lane3_rst_n       (lane_rst_n[3]),
    .lane3_sample_i    (sample_i[3]),
    .lane3_sample_q    (sample_q[3]),
    .lane3_steer       (steer[3]),
    .lane3_scan_in     (4'b0000),
    .lane3_scan_out    (lane_scan_out[3]),
    .cmd_data          (cmd_data),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .rsp_data          (rsp_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .axis_tdata        (axis_tdata),
    .axis_tuser        (axis_tuser),
    .axis_tlast        (axis_tlast),
    .axis_tvalid       (axis_tvalid),
    .axis_tready       (axis_tready),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  lane_source source0 (.lane(2'd0), .reset_request(lane_reset_request[0]), .clk(lane_clk[0]),
                       .rst_n(lane_rst_n[0]), .sample_i(sample_i[0]), .sample_q(sample_q[0]),
                       .steer(steer[0]));
  lane_source source1 (.lane(2'd1), .reset_request(lane_reset_request[1]), .clk(lane_clk[1]),
                       .rst_n(lane_rst_n[1]), .sample_i(sample_i[1]), .sample_q(sample_q[1]),
                       .steer(steer[1]));
  lane_source source2 (.lane(2'd2), .reset_request(lane_reset_request[2]), .clk(lane_clk[2]),
                       .rst_n(lane_rst_n[2]), .sample_i(sample_i[2]), .sample_q(sample_q[2]),
                       .steer(steer[2]));
  lane_source source3 (.lane(2'd3), .reset_request(lane_reset_request[3]), .clk(lane_clk[3]),
                       .rst_n(lane_rst_n[3]), .sample_i(sample_i[3]), .sample_q(sample_q[3]),
                       .steer(steer[3]));

  stream_monitor stream (.clk(core_clk), .rst_n(core_rst_n), .tdata(axis_tdata), .tuser(axis_tuser),
                         .tlast(axis_tlast), .tvalid(axis_tvalid), .tready(axis_tready));

  // run state
  case_params params;
  string bench_run;
  string run_name;
  string case_names [$];
  real case_origin = 0.0;
  real watchdog_deadline = 0.0;
  int failed_cases = 0;
  real core_period;
  int failures;
  int notes;
  logic [7:0] sequence_number;
  bit command_busy;
  bit response_pending;
  bit random_response_ready;
  event command_sent;
  logic [31:0] random_state;
  int lowest_lane;
  logic [3:0] lanes;
  logic [3:0] steer_started;
  logic [3:0] lane_was_reset;
  int max_fill_spread;
  logic [31:0] search_result_seen [4];
  logic [31:0] peak_energy_seen [4];
  logic [11:0] found_line_phase [4];
  logic [31:0] top_id;
  logic [31:0] lane_id;

  // lane access by number
  function automatic int lane_edges(int lane);
    case (lane)
      0: return source0.edges;
      1: return source1.edges;
      2: return source2.edges;
      default: return source3.edges;
    endcase
  endfunction

  function automatic int lane_release_index(int lane);
    case (lane)
      0: return source0.release_index;
      1: return source1.release_index;
      2: return source2.release_index;
      default: return source3.release_index;
    endcase
  endfunction

  function automatic void lane_steer_start(int lane);
    case (lane)
      0: source0.steer_start();
      1: source1.steer_start();
      2: source2.steer_start();
      default: source3.steer_start();
    endcase
  endfunction

  function automatic void lane_steer_stop(int lane);
    case (lane)
      0: source0.steer_stop();
      1: source1.steer_stop();
      2: source2.steer_stop();
      default: source3.steer_stop();
    endcase
  endfunction

  function automatic void lane_steer_result(int lane, output int seen, output int expected,
                                            output int mismatches, output bit has_file);
    case (lane)
      0: begin seen = source0.steer_seen; expected = source0.steer_expected_count;
               mismatches = source0.steer_mismatches; has_file = source0.has_steer; end
      1: begin seen = source1.steer_seen; expected = source1.steer_expected_count;
               mismatches = source1.steer_mismatches; has_file = source1.has_steer; end
      2: begin seen = source2.steer_seen; expected = source2.steer_expected_count;
               mismatches = source2.steer_mismatches; has_file = source2.has_steer; end
      default: begin seen = source3.steer_seen; expected = source3.steer_expected_count;
               mismatches = source3.steer_mismatches; has_file = source3.has_steer; end
    endcase
  endfunction

  function automatic int lane_steer_unknown(int lane);
    case (lane)
      0: return source0.steer_unknown;
      1: return source1.steer_unknown;
      2: return source2.steer_unknown;
      default: return source3.steer_unknown;
    endcase
  endfunction

  function automatic bit lane_has_samples(int lane);
    case (lane)
      0: return source0.has_samples;
      1: return source1.has_samples;
      2: return source2.has_samples;
      default: return source3.has_samples;
    endcase
  endfunction

  function automatic void lane_loop_figures(int lane, output real free_ppm, output real first_ppm,
                                            output real last_ppm, output real worst_settled_ppm,
                                            output real worst_code, output real worst_settled_code,
                                            output int slots);
    case (lane)
      0: source0.loop_figures(free_ppm, first_ppm, last_ppm, worst_settled_ppm, worst_code, worst_settled_code, slots);
      1: source1.loop_figures(free_ppm, first_ppm, last_ppm, worst_settled_ppm, worst_code, worst_settled_code, slots);
      2: source2.loop_figures(free_ppm, first_ppm, last_ppm, worst_settled_ppm, worst_code, worst_settled_code, slots);
      default: source3.loop_figures(free_ppm, first_ppm, last_ppm, worst_settled_ppm, worst_code, worst_settled_code, slots);
    endcase
  endfunction

  function automatic real lane_period(int lane);
    case (lane)
      0: return source0.period;
      1: return source1.period;
      2: return source2.period;
      default: return source3.period;
    endcase
  endfunction

  // failures and notes
  function automatic void fail(string text);
    if (failures < 40)
      $display("MISMATCH at %0.3f us: %s", $realtime / 1000.0, text);
    failures++;
  endfunction

  function automatic void note(string text);
    $display("NOTE %s", text);
    notes++;
  endfunction

  // identification registers against the values of the release under test
  function automatic void check_id(logic [3:0] target, logic [31:0] data, string when);
    if (target == TargetTop && data !== top_id)
      fail($sformatf("top ID reads %08h %s, expected %08h", data, when, top_id));
    if (target != TargetTop && data !== lane_id)
      fail($sformatf("lane %0d LANE_ID reads %08h %s, expected %08h", target, data, when, lane_id));
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int key(string name);
    return int'(params.get(name, 0));
  endfunction

  function automatic int lane_key(int lane, string name);
    return int'(params.get($sformatf("lane%0d_%s", lane, name), 0));
  endfunction

  function automatic string status_name(int status);
    case (status)
      0: return "done";
      1: return "bad";
      2: return "held";
      3: return "refused";
      4: return "cut";
      5: return "partly done";
      default: return "unknown";
    endcase
  endfunction

  function automatic string allowed_names(int allowed);
    string text;
    text = "";
    for (int s = 0; s < 6; s++)
      if (allowed[s])
        text = {text, (text.len() > 0) ? " or " : "", $sformatf("%0d", s)};
    return text;
  endfunction

  // clocks
  /* verilator lint_off ZERODLY */
  initial begin
    real next_edge;

    core_clk = 1'b0;
    scan_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    next_edge = core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge = next_edge + core_period / 2.0;
    end
  end
  /* verilator lint_on ZERODLY */

  // watchdog, polled so that each case of a run has its own deadline
  initial begin
    forever begin
      #1000;
      if (watchdog_deadline > 0.0 && $realtime > watchdog_deadline) begin
        fail($sformatf("watchdog: run still busy at %0.1f us, %0d stream words seen, %0d slots of %0d matched",
                       ($realtime - case_origin) / 1000.0, stream.words_seen, stream.slot_pointer,
                       stream.slot_count));
        case_result();
        finish_run();
      end
    end
  end

  function automatic real watchdog_limit();
    real limit;

    limit = (real'(params.get("samples", 65536)) + 4096.0) * 16.5 + 300000.0;
    if (params.get("late_joins", 0) > 0)
      limit = limit + real'(params.get("late_joins", 0) + 12) * 4096.0 * 16.5;
    return limit;
  endfunction

  // command and response stream checks, from the first clock edge in reset on
  logic [31:0] response_held;
  bit response_stalled;
  bit reset_acted = 0;

  always @(posedge core_clk)
    if (!core_rst_n)
      reset_acted = 1;

  always @(negedge core_clk) begin
    #1;
    if (reset_acted && !core_rst_n) begin
      if (cmd_ready !== 1'b0)
        fail($sformatf("cmd_ready %b in core reset", cmd_ready));
      if (rsp_valid !== 1'b0)
        fail($sformatf("rsp_valid %b in core reset", rsp_valid));
      response_stalled = 0;
    end else if (reset_acted) begin
      if ($isunknown({cmd_ready, rsp_valid}) || (rsp_valid === 1'b1 && $isunknown(rsp_data)))
        fail($sformatf("unknown bits in cmd_ready %b, rsp_valid %b or rsp_data %08h", cmd_ready, rsp_valid, rsp_data));
      if (response_stalled && (rsp_valid !== 1'b1 || rsp_data !== response_held))
        fail("response word changed or withdrawn before it moved");
      response_stalled = rsp_valid === 1'b1 && !rsp_ready;
      response_held = rsp_data;
      if (rsp_valid === 1'b1 && !command_busy)
        fail($sformatf("response %08h with no command outstanding", rsp_data));
      if (response_pending && cmd_ready !== 1'b0)
        fail($sformatf("cmd_ready %b while a response is pending", cmd_ready));
    end
  end

  // one command and its response
  task automatic transact(input logic [31:0] words [2], input int send_count, input int receive_count,
                          output logic [31:0] received [2], output bit cut);
    int sent;
    int taken;
    int cycles;
    bit reset_seen;

    sent = 0;
    taken = 0;
    cycles = 0;
    cut = 0;
    reset_seen = !core_rst_n;
    received[0] = '0;
    received[1] = '0;
    while (taken < receive_count) begin
      @(negedge core_clk);
      if (!core_rst_n && !reset_seen) begin
        cut = 1;
        cmd_valid = 1'b0;
        response_pending = 0;
        return;
      end
      response_pending = sent == send_count && core_rst_n;
      if (sent < send_count) begin
        cmd_valid = 1'b1;
        cmd_data = words[sent];
      end else
        cmd_valid = 1'b0;
      rsp_ready = random_response_ready ? (next_random()[1:0] != 2'b00) : 1'b1;
      #1;
      if (core_rst_n)
        reset_seen = 0;
      if (cmd_valid && cmd_ready === 1'b1 && core_rst_n) begin
        sent++;
        if (sent == send_count)
          -> command_sent;
      end
      if (rsp_valid === 1'b1 && rsp_ready && core_rst_n) begin
        received[taken] = rsp_data;
        taken++;
      end
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("command %08h: no response after %0d core cycles", words[0], cycles));
        cmd_valid = 1'b0;
        response_pending = 0;
        cut = 1;
        return;
      end
    end
    @(negedge core_clk);
    response_pending = 0;
    cmd_valid = 1'b0;
    rsp_ready = 1'b1;
  endtask

  task automatic command(input logic [3:0] opcode, input logic [3:0] target, input logic [7:0] address,
                         input logic [31:0] data, input int allowed, output int status,
                         output logic [31:0] read_data);
    logic [31:0] words [2];
    logic [31:0] received [2];
    logic [31:0] header;
    bit is_read;
    bit cut;

    while (command_busy)
      @(negedge core_clk);
    command_busy = 1;
    sequence_number = sequence_number + 8'd1;
    header = {opcode, target, address, sequence_number, 8'h00};
    is_read = opcode == OpRead;
    words[0] = header;
    words[1] = data;
    transact(words, is_read ? 1 : 2, is_read ? 2 : 1, received, cut);
    command_busy = 0;
    read_data = received[1];
    if (cut) begin
      status = -1;
      if (!allowed[6])
        fail($sformatf("command %08h got no response", header));
      return;
    end
    status = int'(received[0][7:0]);
    if (received[0][31:8] !== header[31:8])
      fail($sformatf("response header %08h does not echo command %08h", received[0], header));
    // an unknown status would read as 0 in an int
    if ($isunknown(received[0][7:0])) begin
      fail($sformatf("command %08h (data %08h): status %b has unknown bits", header, data, received[0][7:0]));
      status = 6;
      return;
    end
    if (status > 5 || !allowed[status])
      fail($sformatf("command %08h (data %08h): status %0d (%s), expected %s",
                     header, data, status, status <= 5 ? status_name(status) : "?", allowed_names(allowed)));
    if (is_read && status != 0 && read_data !== 0)
      fail($sformatf("command %08h: status %0d with read data %08h, expected 0", header, status, read_data));
  endtask

  task automatic write_register(input logic [3:0] target, input logic [7:0] address, input logic [31:0] data,
                                input int allowed = Ok, output int status);
    logic [31:0] unused;
    command(OpWrite, target, address, data, allowed, status, unused);
  endtask

  task automatic read_register(input logic [3:0] target, input logic [7:0] address, output logic [31:0] data,
                               input int allowed = Ok, output int status);
    command(OpRead, target, address, 32'h0, allowed, status, data);
  endtask

  task automatic write_ok(input logic [3:0] target, input logic [7:0] address, input logic [31:0] data);
    int status;
    write_register(target, address, data, Ok, status);
  endtask

  task automatic read_ok(input logic [3:0] target, input logic [7:0] address, output logic [31:0] data);
    int status;
    read_register(target, address, data, Ok, status);
  endtask

  task automatic expect_register(input logic [3:0] target, input logic [7:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    int status;
    read_register(target, address, data, Ok, status);
    if (status == 0 && (data & mask) !== (value & mask))
      fail($sformatf("%s: target %0d register %02h reads %08h, expected %08h under mask %08h",
                     what, target, address, data, value & mask, mask));
  endtask

  // lines and counts
  function automatic int line_now();
    return lane_edges(lowest_lane);
  endfunction

  task automatic wait_line(int line);
    while (line_now() < line)
      @(negedge core_clk);
  endtask

  task automatic wait_lane_line(int lane, int line);
    while (lane_edges(lane) < line)
      @(negedge core_clk);
  endtask

  task automatic wait_core_cycles(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  function automatic logic [11:0] phase_of_line(int lane, int line);
    return 12'((line - lane_release_index(lane) - 2) & 32'hFFF);
  endfunction

  function automatic logic [23:0] count_of_line(int lane, int line);
    return 24'((line - lane_release_index(lane) - 2) & 32'hFF_FFFF);
  endfunction

  // reset pulses run beside the command sequence, so that a command can meet them
  bit pulse_busy;
  bit pulse_core;
  logic [3:0] pulse_lanes;
  bit pulse_after_command;
  real pulse_delay;
  real pulse_length;
  real last_sent_time;

  initial begin
    pulse_busy = 0;
    pulse_core = 0;
    pulse_lanes = '0;
    pulse_after_command = 0;
    pulse_delay = 0.0;
    pulse_length = 0.0;
    last_sent_time = 0.0;
    forever begin
      wait (pulse_busy);
      if (pulse_after_command)
        @(command_sent);
      #(pulse_delay);
      if (pulse_core)
        core_rst_n = 1'b0;
      lane_reset_request = lane_reset_request | pulse_lanes;
      #(pulse_length);
      if (pulse_core)
        core_rst_n = 1'b1;
      lane_reset_request = lane_reset_request & ~pulse_lanes;
      pulse_busy = 0;
    end
  end

  always @(command_sent)
    last_sent_time = $realtime;

  task automatic start_pulse(bit core, logic [3:0] lane_mask, real delay, real length, bit after_command = 0);
    pulse_core = core;
    pulse_lanes = lane_mask;
    pulse_delay = delay;
    pulse_length = length;
    pulse_after_command = after_command;
    pulse_busy = 1;
  endtask

  task automatic wait_pulse_done();
    while (pulse_busy)
      @(negedge core_clk);
  endtask

  // a command in the first core cycle after a lane's reset pin rises
  task automatic first_access_after_lane_reset(int lane);
    logic [31:0] data;
    int status;

    while (!lane_rst_n[lane])
      @(negedge core_clk);
    read_register(4'(lane), LaneId, data, Ok | Held, status);
    if (status == 0)
      check_id(4'(lane), data, "in the first access after its reset");
    repeat (200) begin
      if (status == 0)
        break;
      wait_core_cycles(4);
      read_register(4'(lane), LaneId, data, Ok | Held, status);
      if (status == 0)
        check_id(4'(lane), data, "in the first access after its interface is no longer held");
    end
    if (status != 0)
      fail($sformatf("lane %0d still held after 200 reads following its reset", lane));
  endtask

  // standard sequence
  task automatic configure_lane_registers(int lane);
    write_ok(4'(lane), LaneCodes, 32'(key("codes")));
    write_ok(4'(lane), LaneOrder, 32'(key("order")) | 32'h0100_0000);
    write_ok(4'(lane), LaneCarrierFreq, 32'(lane_key(lane, "freq")) & 32'h00FF_FFFF);
    write_ok(4'(lane), LaneTrack, 32'(key("track")));
    write_ok(4'(lane), LaneLoop, 32'(key("lane_loop")));
    write_ok(4'(lane), LaneSearchThreshold, 32'(lane_key(lane, "thresh")));
  endtask

  task automatic lock_by_code_phase(int lane);
    write_ok(4'(lane), LaneCodePhase, 32'h0001_0000 | 32'(phase_of_line(lane, lane_key(lane, "phase"))));
  endtask

  task automatic start_search(int lane);
    logic [31:0] word;
    word = 32'h0001_0000 | (32'((lane_key(lane, "nnc") - 1) & 15) << 12)
         | 32'(phase_of_line(lane, lane_key(lane, "win")));
    write_ok(4'(lane), LaneSearch, word);
  endtask

  task automatic finish_search(int lane);
    logic [31:0] result;
    logic [31:0] energy;
    logic [31:0] status_word;
    logic [11:0] phase;
    int polls;
    bit side;
    int offset;

    polls = 0;
    result = '0;
    while (result[8] !== 1'b1 && polls < 4000) begin
      wait_core_cycles(100);
      read_ok(4'(lane), LaneSearchResult, result);
      polls++;
    end
    if (result[8] !== 1'b1) begin
      fail($sformatf("lane %0d search not done (result %08h)", lane, result));
      return;
    end
    if (result[9] !== 1'b1)
      fail($sformatf("lane %0d search done but not found (result %08h)", lane, result));
    side = !params.has($sformatf("lane%0d_peak", lane));
    if (!side && result[7:0] !== 8'(lane_key(lane, "peak")))
      fail($sformatf("lane %0d search peak hypothesis %0d, expected %0d", lane, result[7:0], lane_key(lane, "peak")));
    read_ok(4'(lane), LanePeakEnergy, energy);
    search_result_seen[lane] = result;
    peak_energy_seen[lane] = energy;
    if (result[9] === 1'b1 && ($isunknown(energy[27:0]) || energy[27:0] < 28'(lane_key(lane, "thresh"))))
      fail($sformatf("lane %0d found a peak of energy %0d, below its threshold %0d", lane, energy[27:0],
                     lane_key(lane, "thresh")));
    read_ok(4'(lane), LaneStatus, status_word);

    // a side peak may be any hypothesis of a window that holds no phase within a chip of the code's
    if (side) begin
      found_line_phase[lane] = 12'(lane_key(lane, "win") + int'(result[7:0]));
      phase = phase_of_line(lane, lane_key(lane, "win")) + 12'(result[7:0]);
      offset = int'(12'(found_line_phase[lane] - 12'(lane_key(lane, "phase"))));
      if (offset < 2 || offset > SlotSamples - 2)
        fail($sformatf("lane %0d side peak at hypothesis %0d lies within a chip of the code phase", lane, result[7:0]));
      $display("lane %0d side peak %0.1f chips past the code phase", lane, real'(offset) / 2.0);
    end else begin
      found_line_phase[lane] = 12'(lane_key(lane, "phase"));
      phase = phase_of_line(lane, lane_key(lane, "phase"));
    end
    if (status_word[0] !== 1'b1 || status_word[27:16] !== phase)
      fail($sformatf("lane %0d after search: STATUS %08h, expected locked at code phase %03h", lane, status_word, phase));
    $display("lane %0d search over %0d blocks: peak %0d, found %0d, energy %0d, code phase %03h, done by line %0d",
             lane, lane_key(lane, "nnc"), result[7:0], result[9], energy[27:0], status_word[27:16], line_now());
  endtask

  // a search's results hold while the bank is idle and the lane runs
  task automatic check_search_kept();
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        expect_register(4'(lane), LaneSearchResult, 32'h0000_03FF, search_result_seen[lane],
                        "SEARCH_RESULT after the stream");
        expect_register(4'(lane), LanePeakEnergy, 32'h0FFF_FFFF, peak_energy_seen[lane],
                        "PEAK_ENERGY after the stream");
      end
  endtask

  task automatic write_tag_ref(int lane, int line, int tag);
    write_ok(4'(lane), LaneTagRef, {count_of_line(lane, line), 8'(tag)});
    if (lane_edges(lane) >= line - 2)
      fail($sformatf("TAG_REF of lane %0d took effect at line %0d, after the slot at line %0d began",
                     lane, lane_edges(lane), line));
  endtask

  task automatic configure_top();
    write_ok(TargetTop, TopLoop, 32'(key("top_loop")));
    write_ok(TargetTop, TopOrder, 32'(key("order")) | 32'h0100_0000);
  endtask

  // taken names the lanes that a partly done START enables
  task automatic send_start(logic [3:0] mask, int tag, int allowed = Ok, logic [3:0] taken = 4'h0);
    int status;
    logic [3:0] enabled;

    write_register(TargetTop, TopStart, {16'h0, 8'(tag), 4'h0, mask}, allowed, status);
    $display("START %0h tag %0d: status %0d, %0d core cycles from its last word to its response",
             mask, tag, status, int'(($realtime - last_sent_time) / core_period + 0.5));
    enabled = status == 0 ? mask : (status == 5 ? taken : 4'h0);
    for (int lane = 0; lane < 4; lane++)
      if (enabled[lane] && !steer_started[lane]) begin
        steer_started[lane] = 1;
        lane_steer_start(lane);
      end
  endtask

  // the lanes before the refusing one keep their START, the refusing lane changes nothing
  task automatic check_partly_done(logic [3:0] mask, logic [3:0] taken);
    logic [31:0] data;

    expect_register(TargetTop, TopStatus, 32'h0000_10FF, 32'h1000 | (32'(taken) << 4),
                    "top STATUS after a partly done START");
    for (int lane = 0; lane < 4; lane++) begin
      if (!mask[lane])
        continue;
      read_ok(4'(lane), LaneStatus, data);
      if (taken[lane] && data[2:0] !== 3'b111)
        fail($sformatf("lane %0d STATUS %08h after taking a partly done START, expected locked, started, tag valid",
                       lane, data));
      if (!taken[lane] && data[2:0] !== 3'b000)
        fail($sformatf("lane %0d STATUS %08h after refusing a START, expected unlocked, stopped, no tag", lane, data));
      if (taken[lane])
        expect_register(4'(lane), LaneEnable, 32'h0000_01FF, 32'h100 | 32'(key("start_tag") & 255),
                        "ENABLE of a started lane after a second START");
    end
  endtask

  function automatic bit has_lock_line(int lane);
    return params.has($sformatf("lane%0d_lock_line", lane));
  endfunction

  function automatic bit lane_searches(int lane);
    return key("search") != 0 || params.has($sformatf("lane%0d_win", lane));
  endfunction

  // identification of the release under test
  task automatic check_identification();
    logic [31:0] data;

    $display("identification: ID %08h and LANE_ID %08h expected", top_id, lane_id);
    read_ok(TargetTop, TopId, data);
    check_id(TargetTop, data, "in the identification check");
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        read_ok(4'(lane), LaneId, data);
        check_id(4'(lane), data, "in the identification check");
      end
  endtask

  task automatic standard_setup();
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        configure_lane_registers(lane);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane] && !has_lock_line(lane)) begin
        if (lane_searches(lane))
          start_search(lane);
        else
          lock_by_code_phase(lane);
      end
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane] && !has_lock_line(lane) && lane_searches(lane))
        finish_search(lane);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane] && !has_lock_line(lane))
        write_tag_ref(lane, lane_key(lane, "slot0"), lane_key(lane, "tag0"));
    configure_top();
    check_identification();
  endtask

  // final checks
  task automatic final_checks();
    logic [31:0] data;
    int status;
    int seen;
    int expected;
    int mismatches;
    bit has_file;

    if (params.has("events"))
      expect_register(TargetTop, TopEvents, 32'hFFFF_FFFF, 32'(key("events")), "EVENTS at the end");
    if (key("events") != 0) begin
      write_ok(TargetTop, TopEvents, 32'(key("events")));
      expect_register(TargetTop, TopEvents, 32'hFFFF_FFFF, 32'h0, "EVENTS after a clearing write");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane])
        continue;
      read_register(4'(lane), LaneStatus, data, Ok, status);
      if (status == 0) begin
        bit overflow_expected;
        overflow_expected = params.has("overflow_lane") && key("overflow_lane") == lane;
        $display("lane %0d overflow bit at the end: %0d, expected %0d", lane, data[6], overflow_expected);
        if (data[6] !== overflow_expected)
          fail($sformatf("lane %0d overflow bit %0d at the end, expected %0d", lane, data[6], overflow_expected));
        if (data[6] === 1'b1) begin
          write_ok(4'(lane), LaneStatus, 32'h0000_0040);
          expect_register(4'(lane), LaneStatus, 32'h0000_0040, 32'h0, "overflow bit after a clearing write");
        end
      end
    end
    if (params.has("fade_lane"))
      expect_register(4'(key("fade_lane")), LaneStatus, 32'h0000_0007, 32'h0,
                      "locked, started and tag valid of the lane that lost lock");
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane])
        continue;
      if (key("steered") != 0)
        continue;
      if (lane_key(lane, "steer_free") != 0) begin
        $display("lane %0d steering: not compared, the lane tracks a side peak that the search chose", lane);
        continue;
      end
      lane_steer_result(lane, seen, expected, mismatches, has_file);
      if (!has_file) begin
        if (steer_started[lane])
          fail($sformatf("lane %0d: expect_steer%0d.hex missing", lane, lane));
        continue;
      end
      if (mismatches != 0)
        fail($sformatf("lane %0d: %0d steering words differ", lane, mismatches));
      if ((seen < expected ? seen : expected) < lane_key(lane, "steer_min"))
        fail($sformatf("lane %0d: %0d steering words matched, at least %0d expected",
                       lane, seen < expected ? seen : expected, lane_key(lane, "steer_min")));
      $display("lane %0d steering: %0d words seen, %0d in file, %0d required", lane, seen, expected,
               lane_key(lane, "steer_min"));
    end
  endtask

  // steered front ends: residual clock error and code phase error by slot, lock and overflow
  task automatic steer_loop_checks();
    real free_ppm;
    real first_ppm;
    real last_ppm;
    real worst_settled_ppm;
    real worst_code;
    real worst_settled_code;
    int slots;
    logic [31:0] status_word;
    real ppm_bound;
    real code_bound;
    real settled_code_bound;

    ppm_bound = real'(key("ppm_bound_x10")) / 10.0;
    code_bound = real'(key("code_bound_x1000")) / 1000.0;
    settled_code_bound = real'(key("settled_code_bound_x1000")) / 1000.0;
    if (key("loop_slots") <= key("settle_slots"))
      fail($sformatf("loop_slots %0d leaves no slot after settle_slots %0d", key("loop_slots"), key("settle_slots")));
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane])
        continue;
      lane_loop_figures(lane, free_ppm, first_ppm, last_ppm, worst_settled_ppm, worst_code, worst_settled_code,
                        slots);
      read_ok(4'(lane), LaneStatus, status_word);
      $display("STEER lane %0d: free-running %0.1f ppm, first slot %0.2f ppm, last slot %0.2f ppm, worst from slot %0d %0.2f ppm, worst code phase error %0.3f chip (%0.3f from slot %0d), locked %0d, overflow %0d, %0d slots",
               lane, free_ppm, first_ppm, last_ppm, key("settle_slots"), worst_settled_ppm, worst_code,
               worst_settled_code, key("settle_slots"), status_word[0], status_word[6], slots);
      if (slots < key("loop_slots"))
        fail($sformatf("lane %0d: %0d slots of the steered clock measured, %0d expected", lane, slots,
                       key("loop_slots")));
      if (worst_settled_ppm > ppm_bound)
        fail($sformatf("lane %0d: residual clock error %0.2f ppm from slot %0d, bound %0.1f ppm", lane,
                       worst_settled_ppm, key("settle_slots"), ppm_bound));
      if (worst_code > code_bound)
        fail($sformatf("lane %0d: code phase error %0.3f chip, bound %0.3f chip", lane, worst_code, code_bound));
      if (worst_settled_code > settled_code_bound)
        fail($sformatf("lane %0d: code phase error %0.3f chip from slot %0d, bound %0.3f chip", lane,
                       worst_settled_code, key("settle_slots"), settled_code_bound));
      if (status_word[1:0] !== 2'b11)
        fail($sformatf("lane %0d STATUS %08h at the end of the steered slots, expected locked and started", lane,
                       status_word));
      if (lane_steer_unknown(lane) != 0)
        fail($sformatf("lane %0d: the front end took %0d steering words with unknown bits", lane,
                       lane_steer_unknown(lane)));
    end
  endtask

  // verdict of one case, and of the run
  function automatic void case_result();
    if (stream.mismatches != 0 || stream.property_errors != 0)
      failures += stream.mismatches + stream.property_errors;
    $display("run %s: %0d stream words, %0d whole slots matched, %0d failures, %0d notes, %0.1f us",
             run_name, stream.words_seen, stream.whole_slots_matched, failures, notes,
             ($realtime - case_origin) / 1000.0);
    if (failures != 0)
      failed_cases++;
    watchdog_deadline = 0.0;
  endfunction

  task automatic finish_run();
    if (case_names.size() > 1)
      $display("run %s: %0d cases, %0d failed", bench_run, case_names.size(), failed_cases);
    if (failed_cases == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("run %s failed in %0d cases", bench_run, failed_cases);
    end
    $finish;
  endtask

  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'h0;
  end

  // every case starts from a full reset, with fresh lane sources, stream monitor and counters
  task automatic begin_case(string name, bit first);
    run_name = name;
    if (!first) begin
      wait_pulse_done();
      core_rst_n = 1'b0;
      lane_reset_request = 4'hF;
      source0.stop_clock();
      source1.stop_clock();
      source2.stop_clock();
      source3.stop_clock();
      while (!(source0.clock_parked && source1.clock_parked && source2.clock_parked && source3.clock_parked))
        @(negedge core_clk);

      // the core clock falls here as at time 0, so that the lane clocks keep their phase to it
      @(negedge core_clk);
    end else begin
      // reset_min starts with the resets released and clocks running, from whatever state the design holds
      core_rst_n = run_name != "reset_min" ? 1'b0 : 1'b1;
      lane_reset_request = run_name != "reset_min" ? 4'hF : 4'h0;
    end
    case_origin = $realtime;

    cmd_data = '0;
    cmd_valid = 1'b0;
    rsp_ready = 1'b1;
    failures = 0;
    notes = 0;
    sequence_number = '0;
    command_busy = 0;
    response_pending = 0;
    random_response_ready = 0;
    response_stalled = 0;
    response_held = '0;
    reset_acted = 0;
    steer_started = '0;
    lane_was_reset = '0;
    max_fill_spread = 0;
    schedule.delete();
    for (int lane = 0; lane < 4; lane++) begin
      search_result_seen[lane] = '0;
      peak_energy_seen[lane] = '0;
      found_line_phase[lane] = '0;
    end
    random_state = 32'h1234_5678 ^ 32'(run_name.len());
    params = new(run_name);
    params.load();
    source0.reload(run_name);
    source1.reload(run_name);
    source2.reload(run_name);
    source3.reload(run_name);
    stream.reload(run_name);
    source0.start_clock(case_origin);
    source1.start_clock(case_origin);
    source2.start_clock(case_origin);
    source3.start_clock(case_origin);
    watchdog_deadline = case_origin + 1.0 + watchdog_limit();
  endtask

  // events after the start, in line order
  typedef enum int {EventJoin, EventLock, EventRelock, EventStop, EventEnable, EventChange, EventProbe,
                    EventRaise, EventLaneReset, EventCoreReset, EventRestart, EventReadyRelease,
                    EventLockLoss, EventHold} event_kind;

  typedef struct {
    int line;
    event_kind kind;
    int number;
  } run_event;

  run_event schedule [$];

  function automatic void add_event(int line, event_kind kind, int number);
    run_event item;
    int position;
    item.line = line;
    item.kind = kind;
    item.number = number;
    position = 0;
    while (position < schedule.size() && schedule[position].line <= line)
      position++;
    schedule.insert(position, item);
  endfunction

  function automatic void build_schedule();
    for (int number = 0; number < key("join_count"); number++)
      add_event(key($sformatf("join%0d_after", number)), EventJoin, number);
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane] && has_lock_line(lane))
        add_event(lane_key(lane, "lock_line"), EventLock, lane);
    if (params.has("relock_after"))
      add_event(key("relock_after"), EventRelock, key("relock_lane"));
    if (params.has("hold_line"))
      add_event(key("hold_line"), EventHold, key("relock_lane"));
    for (int number = 0; number < key("stop_count"); number++)
      add_event(key($sformatf("stop%0d_after", number)), EventStop, number);
    for (int number = 0; number < key("enable_count"); number++)
      add_event(key($sformatf("enable%0d_after", number)), EventEnable, number);
    if (params.has("act_after"))
      add_event(key("act_after"), EventChange, 0);
    for (int number = 0; number < key("probe_count"); number++)
      add_event(key($sformatf("probe%0d_after", number)), EventProbe, number);
    if (params.has("raise_after"))
      add_event(key("raise_after"), EventRaise, 0);
    for (int reset = 0; reset < key("reset_count"); reset++)
      add_event(key($sformatf("reset%0d_line", reset)), EventLaneReset, reset);
    if (params.has("core_reset_line"))
      add_event(key("core_reset_line"), EventCoreReset, 0);
    if (params.has("restart_after"))
      add_event(key("restart_after"), EventRestart, 0);
    if (params.has("tready_release_line"))
      add_event(key("tready_release_line"), EventReadyRelease, 0);
    for (int number = 0; number < key("loss_count"); number++)
      add_event(key($sformatf("loss%0d_after", number)), EventLockLoss, number);
  endfunction

  task automatic order_change();
    logic [31:0] previous;
    logic [31:0] data;
    int status;

    read_ok(TargetTop, TopOrder, previous);
    if ($isunknown(previous[15:0]))
      fail($sformatf("top ORDER reads %04h before the change", previous[15:0]));
    if (params.has("late_tag")) begin
      write_register(TargetTop, TopOrder, 32'(key("act_order")) | (32'(key("late_tag") & 255) << 16),
                     Refused, status);
      expect_register(TargetTop, TopOrder, 32'h0000_FFFF, previous, "top ORDER after the refused late tag");
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane])
          expect_register(4'(lane), LaneStatus, 32'h0000_0080, 32'h0, "lane change pending after the refused late tag");
    end
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane] && !lane_was_reset[lane])
        write_ok(4'(lane), LaneCodes, 32'(key("act_codes")));
    write_ok(TargetTop, TopOrder, 32'(key("act_order")) | (32'(key("act_tag") & 255) << 16));
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane] && !lane_was_reset[lane])
        expect_register(4'(lane), LaneStatus, 32'h0000_0080, 32'h80, "lane change pending after ORDER");
    read_ok(TargetTop, TopOrder, data);
    if (data[15:0] !== previous[15:0])
      fail($sformatf("top ORDER reads %04h before slot %0d, expected the old order %04h",
                     data[15:0], key("act_tag"), previous[15:0]));
  endtask

  // each lane reads the old order with the change pending before the activation slot, the new one from it
  task automatic check_lane_orders();
    logic [31:0] status_word;
    logic [31:0] order_word;
    logic [7:0] activation;
    bit waiting;

    activation = 8'(key("act_tag"));
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane])
        continue;
      read_ok(4'(lane), LaneStatus, status_word);
      read_ok(4'(lane), LaneOrder, order_word);
      waiting = 8'(activation - status_word[15:8]) inside {[8'd1 : 8'd127]};
      if ($isunknown(status_word[15:8]) || order_word[15:0] !== 16'(waiting ? key("order") : key("act_order"))
          || status_word[7] !== waiting)
        fail($sformatf("lane %0d in slot %0d: ORDER %04h and pending bit %0d, activation at slot %0d",
                       lane, status_word[15:8], order_word[15:0], status_word[7], activation));
    end
  endtask

  // a rate increase that the buffer cannot hold under the present delay
  task automatic refused_raise();
    int status;
    logic [31:0] order_now;

    order_now = 32'(key("act_order"));
    expect_register(TargetTop, TopOrder, 32'h0000_FFFF, order_now, "top ORDER before the raise");
    write_register(TargetTop, TopOrder, 32'(key("raise_order")) | (32'(key("raise_tag") & 255) << 16),
                   Refused, status);
    expect_register(TargetTop, TopOrder, 32'h0000_FFFF, order_now, "top ORDER after the refused raise");
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane]) begin
        expect_register(4'(lane), LaneOrder, 32'h0000_FFFF, order_now, "lane ORDER after the refused raise");
        expect_register(4'(lane), LaneStatus, 32'h0000_0080, 32'h0, "lane change pending after the refused raise");
      end
  endtask

  task automatic core_reset_event();
    int cycles;
    logic [31:0] data;
    int status;

    cycles = key("core_reset_cycles");
    @(negedge core_clk);
    stream.resync(8'(key("restart_tag")));
    start_pulse(1, 4'h0, 0.0, (real'(cycles) - 0.25) * core_period);

    // presented during the reset, so that it is there in the first cycle after it
    #(core_period);
    read_register(TargetTop, TopId, data, Ok, status);
    if (status == 0)
      check_id(TargetTop, data, "in the first access after the core reset");
    wait_pulse_done();
    if (cycles < 23)
      note($sformatf("core reset of %0d cycles is shorter than the minimum", cycles));
    expect_register(TargetTop, TopStatus, 32'h0000_1FFF, 32'h0, "top STATUS after the core reset");
    expect_register(TargetTop, TopLoop, 32'h0000_0FFF, 32'h873, "top LOOP default after the core reset");
    configure_top();
  endtask

  task automatic lane_reset_event(int number);
    int lane;
    int line;
    int cycles;

    lane = key($sformatf("reset%0d_lane", number));
    line = key($sformatf("reset%0d_line", number));
    cycles = key($sformatf("reset%0d_cycles", number));
    wait_lane_line(lane, line);
    if (cycles < 12)
      note($sformatf("lane %0d reset of %0d cycles is shorter than the minimum", lane, cycles));
    $display("lane %0d reset at line %0d for %0d cycles (%0.2f us)", lane, lane_edges(lane), cycles, $realtime / 1000.0);
    lane_steer_stop(lane);
    lane_was_reset[lane] = 1;
    start_pulse(0, 4'(1 << lane), 0.0, real'(cycles) * lane_period(lane));
    #(real'(cycles) * lane_period(lane) / 2.0);
    expect_register(TargetTop, TopStatus, 32'(1) << (8 + lane), 32'(1) << (8 + lane),
                    "held bit of the lane in reset");
    wait_pulse_done();
    first_access_after_lane_reset(lane);
    expect_register(TargetTop, TopStatus, 32'(1) << lane, 32'h0, "active bit of the reset lane");
  endtask

  // a lane that lost lock locks again, with its own LOOP, and takes a new tag; the plusarg
  // +relock_without_lock_mode clears lock_mode in that LOOP, so that the hold check must fail
  task automatic relock_lane(int lane);
    logic [31:0] loop;

    loop = 32'(key("relock_loop"));
    if ($test$plusargs("relock_without_lock_mode"))
      loop = loop & ~LockMode;
    write_ok(4'(lane), LaneLoop, loop);
    expect_register(4'(lane), LaneLoop, LoopMask, loop, "LOOP of the lane that locks again");
    lock_by_code_phase(lane);
    write_tag_ref(lane, key("relock_slot"), key("relock_tag"));
  endtask

  // the lane's own ENABLE register, outside a START
  task automatic lane_enable_event(int number);
    int lane;
    logic [31:0] value;

    lane = key($sformatf("enable%0d_lane", number));
    value = 32'(key($sformatf("enable%0d_value", number)));
    write_ok(4'(lane), LaneEnable, value);
    expect_register(4'(lane), LaneEnable, value[8] ? 32'h0000_01FF : 32'h0000_0100, value, "ENABLE after a write");
    if (value[8] && !steer_started[lane]) begin
      steer_started[lane] = 1;
      lane_steer_start(lane);
    end
  endtask

  // last line of the first pilot of the start slot, for a lane whose slots follow its search's peak
  function automatic int start_pilot_end(int lane);
    int slot0;
    int first;

    slot0 = lane_key(lane, "slot0");
    first = slot0 + ((int'(found_line_phase[lane]) - slot0) & (SlotSamples - 1));
    first = first + SlotSamples * int'(8'(key("start_tag") - lane_key(lane, "tag0")));
    return first + key("loss_pilot_lines") - 1;
  endfunction

  // a lane off the code loses lock within the bound, leaves the active set, and the others keep lock
  task automatic watch_lock_loss(int number);
    int lane;
    int pilot_lines;
    int first;
    int deadline;
    int asked;
    int locked_until;
    int lost;
    int polls;
    logic [31:0] status_word;
    logic [31:0] data;

    lane = key($sformatf("loss%0d_lane", number));
    pilot_lines = key("loss_pilot_lines");
    if (params.has($sformatf("loss%0d_line", number)))
      first = key($sformatf("loss%0d_line", number));
    else
      first = start_pilot_end(lane);
    // under an order change the generator counts the bound's pilots in each order's length
    if (params.has($sformatf("loss%0d_bound_line", number)))
      deadline = key($sformatf("loss%0d_bound_line", number)) + key("loss_margin_lines");
    else
      deadline = first + (key("loss_bound_pilots") - 1) * pilot_lines + key("loss_margin_lines");

    // poll from one pilot before the first pilot off the code
    wait_lane_line(lane, first - pilot_lines);
    locked_until = -1;
    lost = -1;
    forever begin
      asked = lane_edges(lane);
      read_ok(4'(lane), LaneStatus, status_word);
      if (status_word[0] !== 1'b1) begin
        lost = lane_edges(lane);
        break;
      end
      locked_until = asked;
      if (asked >= deadline)
        break;
      wait_core_cycles(16);
    end

    if (lost < 0)
      fail($sformatf("lane %0d still locked at line %0d, past line %0d, the bound of %0d pilots from its first pilot off the code, which ended at line %0d",
                     lane, locked_until, deadline, key("loss_bound_pilots"), first));
    else begin
      $display("lane %0d lost lock between lines %0d and %0d, at most %0d %s after its first pilot off the code ended at line %0d (%s, bound line %0d)",
               lane, locked_until, lost,
               params.has($sformatf("loss%0d_bound_line", number)) ? lost - first : (lost - first) / pilot_lines,
               params.has($sformatf("loss%0d_bound_line", number)) ? "lines" : "pilots", first,
               params.has($sformatf("loss%0d_model", number))
                 ? $sformatf("model line %0d", key($sformatf("loss%0d_model", number))) : "no model line",
               deadline);
      if (locked_until < 0 || lost < first)
        fail($sformatf("lane %0d unlocked by line %0d, before its first pilot off the code ended at line %0d",
                       lane, lost, first));
      if (status_word[2:0] !== 3'b000)
        fail($sformatf("lane %0d STATUS %08h after its loss of lock, expected unlocked, stopped, no tag",
                       lane, status_word));

      polls = 0;
      data = 32'h11 << lane;
      while ((data & (32'h11 << lane)) !== 0 && polls < 50) begin
        read_ok(TargetTop, TopStatus, data);
        polls++;
        if ((data & (32'h11 << lane)) !== 0)
          wait_core_cycles(16);
      end
      if ((data & (32'h11 << lane)) !== 0)
        fail($sformatf("branch %0d still active or joining after its lane lost lock (top STATUS %08h)", lane, data));
    end

    for (int other = 0; other < 4; other++)
      if (key("keep_mask") >> other & 1) begin
        read_ok(4'(other), LaneStatus, data);
        if (data[2:0] !== 3'b111)
          fail($sformatf("lane %0d on the code: STATUS %08h at line %0d, expected locked, started, tag valid",
                         other, data, lane_edges(other)));
      end
  endtask

  // with lock_mode 1 only the threshold test acts, so a lane that tracks noise above its threshold
  // keeps lock past the pilot at which the coherence test would end it
  task automatic hold_check(int lane);
    logic [31:0] data;

    read_ok(4'(lane), LaneStatus, data);
    $display("lane %0d with lock_mode 1: STATUS %08h at line %0d, %0d lines past line %0d, where the coherence test would end its lock",
             lane, data, lane_edges(lane), lane_edges(lane) - key("hold_loss_line"), key("hold_loss_line"));
    if (data[0] !== 1'b1)
      fail($sformatf("lane %0d with lock_mode 1 unlocked at line %0d, while it tracks noise",
                     lane, lane_edges(lane)));
  endtask

  task automatic run_schedule();
    build_schedule();
    foreach (schedule[k]) begin
      run_event item;
      item = schedule[k];
      case (item.kind)
        EventJoin: begin
          wait_line(item.line);
          send_start(4'(key($sformatf("join%0d_mask", item.number))), key($sformatf("join%0d_tag", item.number)));
        end
        EventLock: begin
          wait_lane_line(item.number, item.line);
          lock_by_code_phase(item.number);
          write_tag_ref(item.number, lane_key(item.number, "slot0"), lane_key(item.number, "tag0"));
        end
        EventStop: begin
          wait_line(item.line);
          write_ok(TargetTop, TopStop, 32'(key($sformatf("stop%0d_mask", item.number))));
        end
        EventEnable: begin
          wait_line(item.line);
          lane_enable_event(item.number);
        end
        EventChange: begin
          wait_line(item.line);
          order_change();
        end
        EventProbe: begin
          wait_line(item.line);
          check_lane_orders();
        end
        EventRaise: begin
          wait_line(item.line);
          refused_raise();
        end
        EventLaneReset:
          lane_reset_event(item.number);
        EventCoreReset: begin
          wait_line(item.line);
          core_reset_event();
        end
        EventRestart: begin
          wait_line(item.line);
          if (params.has("restart_taken")) begin
            send_start(4'(key("restart_mask")), key("restart_tag"), Partly, 4'(key("restart_taken")));
            check_partly_done(4'(key("restart_mask")), 4'(key("restart_taken")));
          end else
            send_start(4'(key("restart_mask")), key("restart_tag"));
        end
        EventRelock: begin
          wait_line(item.line);
          relock_lane(item.number);
        end
        EventReadyRelease: begin
          wait_line(item.line);
          stream.release_hold();
        end
        EventLockLoss: begin
          wait_line(item.line);
          watch_lock_loss(item.number);
        end
        EventHold: begin
          wait_lane_line(item.number, item.line);
          hold_check(item.number);
        end
        default: ;
      endcase
    end
  endtask

  // wait for the last expected word
  task automatic wait_stream_done();
    logic [31:0] fill [4];
    int spread;
    int lowest;
    int highest;

    while (!stream.done) begin
      if (stream.has_expected && run_name == "ppm_delay") begin
        lowest = 1 << 20;
        highest = 0;
        for (int lane = 0; lane < 4; lane++)
          if (key("start_mask") >> lane & 1) begin
            read_ok(TargetTop, TopFill0 + 8'(lane), fill[lane]);
            if ($isunknown(fill[lane][10:0]))
              fail($sformatf("FILL%0d reads %03h", lane, fill[lane][10:0]));
            if (int'(fill[lane][10:0]) < lowest)
              lowest = int'(fill[lane][10:0]);
            if (int'(fill[lane][10:0]) > highest)
              highest = int'(fill[lane][10:0]);
          end
        spread = highest - lowest;
        if (spread > max_fill_spread)
          max_fill_spread = spread;
        wait_core_cycles(500);
      end else
        wait_core_cycles(50);
      if (!stream.has_expected)
        break;
    end
  endtask

  task automatic check_defaults();
    expect_register(TargetTop, TopId, 32'hFFFF_FFFF, top_id, "top ID");
    expect_register(TargetTop, TopLoop, 32'h0000_0FFF, 32'h0000_0873, "top LOOP default");
    expect_register(TargetTop, TopScratch, 32'hFFFF_FFFF, 32'h0, "top SCRATCH default");
    expect_register(TargetTop, TopStatus, 32'hFFFF_FFFF, 32'h0, "top STATUS after reset");
    expect_register(TargetTop, TopEvents, 32'hFFFF_FFFF, 32'h0, "top EVENTS after reset");
    for (int lane = 0; lane < 4; lane++) begin
      expect_register(4'(lane), LaneId, 32'hFFFF_FFFF, lane_id, "LANE_ID");
      expect_register(4'(lane), LaneStatus, 32'h0000_00FF, 32'h0, "lane STATUS flags after reset");
      expect_register(4'(lane), LaneCarrierFreq, 32'h00FF_FFFF, 32'h0, "CARRIER_FREQ default");
      expect_register(4'(lane), LaneSearch, 32'h0001_FFFF, 32'h0, "SEARCH default");
      expect_register(4'(lane), LaneSearchThreshold, 32'h0FFF_FFFF, 32'h0, "SEARCH_THRESHOLD default");
      expect_register(4'(lane), LaneCodePhase, 32'h0001_0FFF, 32'h0, "CODE_PHASE default");
      expect_register(4'(lane), LaneEnable, 32'h0000_01FF, 32'h0, "ENABLE default");
      expect_register(4'(lane), LaneOrder, 32'h0000_FFFF, 32'h0001, "ORDER default");
      expect_register(4'(lane), LaneCodes, 32'h00FF_FFFF, 32'h0, "CODES default");
      expect_register(4'(lane), LaneTrack, 32'h00FF_FFFF, 32'h0, "TRACK default");
      expect_register(4'(lane), LaneLoop, LoopMask, LoopDefault, "LOOP default");
    end
  endtask

  task automatic read_back(logic [3:0] target, logic [7:0] address, logic [31:0] value, logic [31:0] mask,
                           string name);
    write_ok(target, address, value);
    expect_register(target, address, mask, value, $sformatf("read-back of %s", name));
  endtask

  task automatic check_sample_count(int lane);
    logic [31:0] data;
    int first;
    int last;

    first = int'(count_of_line(lane, lane_edges(lane)));
    read_ok(4'(lane), LaneSampleCount, data);
    last = int'(count_of_line(lane, lane_edges(lane)));
    if ($isunknown(data[23:0]) || int'(data[23:0]) < first - 4 || int'(data[23:0]) > last + 4)
      fail($sformatf("lane %0d SAMPLE_COUNT %0d, expected %0d to %0d", lane, data[23:0], first, last));
  endtask

  task automatic check_read_back();
    logic [31:0] patterns [2];
    patterns[0] = 32'hA5A5_5A5A;
    patterns[1] = 32'h5A5A_A5A5;
    foreach (patterns[p])
      read_back(TargetTop, TopScratch, patterns[p], 32'hFFFF_FFFF, "SCRATCH");
    read_back(TargetTop, TopLoop, 32'h0000_05AC, 32'h0000_0FFF, "top LOOP");
    read_back(TargetTop, TopLoop, 32'h0000_0A53, 32'h0000_0FFF, "top LOOP");
    read_back(TargetTop, TopOrder, 32'h0100_0000 | 32'h0000_89AF, 32'h0000_FFFF, "top ORDER");
    read_back(TargetTop, TopOrder, 32'h0100_0000 | 32'h0000_0001, 32'h0000_FFFF, "top ORDER");
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] target;
      target = 4'(lane);
      foreach (patterns[p]) begin
        read_back(target, LaneCarrierFreq, patterns[p] & 32'h00FF_FFFF, 32'h00FF_FFFF, "CARRIER_FREQ");
        read_back(target, LaneSearchThreshold, patterns[p] & 32'h0FFF_FFFF, 32'h0FFF_FFFF, "SEARCH_THRESHOLD");
        read_back(target, LaneCodes, patterns[p] & 32'h00FF_FFFF, 32'h00FF_FFFF, "CODES");
        read_back(target, LaneTrack, patterns[p] & 32'h00FF_FFFF, 32'h00FF_FFFF, "TRACK");
        expect_register(target, LaneSteer, 32'h00FF_FFFF, patterns[p] & 32'h00FF_FFFF, "STEER of a lane not tracking");
        check_steer_pin(lane, 24'(patterns[p]), "while not tracking");
        read_back(target, LaneLoop, patterns[p] & LoopMask, LoopMask, "LOOP");
      end
      check_sample_count(lane);
      read_back(target, LaneSearch, 32'h0000_7ABC, 32'h0001_FFFF, "SEARCH without start");
      read_back(target, LaneSearch, 32'h0000_8543, 32'h0001_FFFF, "SEARCH without start");
      read_back(target, LaneOrder, 32'h0100_0000 | 32'h0000_89AF, 32'h0000_FFFF, "ORDER");
      read_back(target, LaneOrder, 32'h0100_0000 | 32'h0000_0001, 32'h0000_FFFF, "ORDER");
      read_back(target, LaneEnable, 32'h0000_003C, 32'h0000_0100, "ENABLE with the enable bit clear");
      read_back(target, LaneCodePhase, 32'h0001_09A5, 32'h0001_0FFF, "CODE_PHASE with lock");
      expect_register(target, LaneStatus, 32'h0FFF_0001, 32'h09A5_0001, "lane STATUS after a CODE_PHASE lock");
      read_back(target, LaneTagRef, 32'h1234_56AB, 32'hFFFF_FFFF, "TAG_REF while locked");
      write_ok(target, LaneEnable, 32'h0000_0052);
      write_ok(target, LaneOrder, 32'h0100_0000 | 32'h0000_0001);
      write_ok(target, LaneCodes, 32'h0033_4455);
      write_ok(target, LaneTrack, 32'h0066_7788);
      write_ok(target, LaneLoop, 32'h0000_4099);
      expect_register(target, LaneTagRef, 32'hFFFF_FFFF, 32'h1234_56AB, "TAG_REF after writes of other registers");
      read_back(target, LaneCodePhase, 32'h0000_0456, 32'h0001_0FFF, "CODE_PHASE without lock");
      expect_register(target, LaneStatus, 32'h0000_0005, 32'h0, "lane STATUS after a CODE_PHASE unlock");
    end
  endtask

  task automatic check_bad_commands();
    logic [31:0] data;
    int status;
    logic [3:0] bad_opcodes [4];
    logic [3:0] bad_targets [5];

    bad_opcodes = '{4'd0, 4'd3, 4'd7, 4'd15};
    bad_targets = '{4'd4, 4'd7, 4'd9, 4'd12, 4'd15};

    // a bad opcode is not a read, so a data word follows its header
    foreach (bad_opcodes[k]) begin
      command(bad_opcodes[k], TargetTop, TopScratch, 32'hDEAD_0000 | 32'(k), Bad, status, data);
      wait_core_cycles(20);
    end
    expect_register(TargetTop, TopScratch, 32'hFFFF_FFFF, 32'h5A5A_A5A5, "SCRATCH after bad opcodes");

    foreach (bad_targets[k]) begin
      read_register(bad_targets[k], 8'h00, data, Bad, status);
      write_register(bad_targets[k], 8'h00, 32'h1, Bad, status);
    end

    for (int address = 8'h0D; address <= 8'hFF; address += 8'h39) begin
      read_register(TargetTop, 8'(address), data, Bad, status);
      write_register(TargetTop, 8'(address), 32'h1, Bad, status);
    end
    read_register(TargetTop, 8'hFF, data, Bad, status);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(4'(lane), 8'h10, data, Bad, status);
      write_register(4'(lane), 8'h10, 32'h1, Bad, status);
      read_register(4'(lane), 8'hFF, data, Bad, status);
      write_register(4'(lane), 8'hFF, 32'h1, Bad, status);
    end

    // writes to read-only registers
    write_register(TargetTop, TopId, 32'h0, Bad, status);
    write_register(TargetTop, TopStatus, 32'hFFFF_FFFF, Bad, status);
    write_register(TargetTop, TopPosition, 32'hFFFF_FFFF, Bad, status);
    for (int fill = 0; fill < 4; fill++)
      write_register(TargetTop, TopFill0 + 8'(fill), 32'h7FF, Bad, status);
    expect_register(TargetTop, TopId, 32'hFFFF_FFFF, top_id, "top ID after a write");
    for (int lane = 0; lane < 4; lane++) begin
      write_register(4'(lane), LaneId, 32'h0, Bad, status);
      write_register(4'(lane), LaneSearchResult, 32'hFFFF_FFFF, Bad, status);
      write_register(4'(lane), LanePeakEnergy, 32'hFFFF_FFFF, Bad, status);
      write_register(4'(lane), LaneSampleCount, 32'h0, Bad, status);
      write_register(4'(lane), LaneSteer, 32'h0, Bad, status);
      expect_register(4'(lane), LaneId, 32'hFFFF_FFFF, lane_id, "LANE_ID after a write");
    end
  endtask

  task automatic check_refusals_before_start();
    int status;
    logic [31:0] data;

    for (int lane = 0; lane < 4; lane++) begin
      write_register(4'(lane), LaneTagRef, 32'h0000_1005, Refused, status);
      write_register(4'(lane), LaneEnable, 32'h0000_0110, Refused, status);
      write_register(4'(lane), LaneOrder, 32'h0100_0000 | 32'h0000_0002, Refused, status);
      write_register(4'(lane), LaneOrder, 32'h0100_0000 | 32'h0000_0051, Refused, status);
      expect_register(4'(lane), LaneOrder, 32'h0000_FFFF, 32'h0001, "ORDER after refused values");
      expect_register(4'(lane), LaneEnable, 32'h0000_0100, 32'h0, "ENABLE after a refused enable");
    end
    write_register(TargetTop, TopStart, 32'h0000_200F, Refused, status);
    write_register(TargetTop, TopOrder, 32'h0020_0001, Refused, status);
    expect_register(TargetTop, TopStatus, 32'h0000_10FF, 32'h0, "top STATUS after a refused START");
  endtask

  task automatic check_held_lanes();
    logic [31:0] data;
    int status;

    for (int lane = 0; lane < 4; lane++) begin
      lane_reset_request[lane] = 1'b1;
      #(MinimumReset);
      read_register(4'(lane), LaneId, data, Held, status);
      write_register(4'(lane), LaneTrack, 32'h12_3456, Held, status);
      expect_register(TargetTop, TopStatus, 32'h0000_0F00, 32'(1) << (8 + lane), "held lanes in STATUS");
      lane_reset_request[lane] = 1'b0;
      first_access_after_lane_reset(lane);
      expect_register(4'(lane), LaneTrack, 32'h00FF_FFFF, 32'h0, "TRACK after a command refused in reset");
    end
  endtask

  // past the files every started lane loses lock, the last branch leaves and the partial slot streams
  task automatic wait_for_silence();
    logic [31:0] data;
    int polls;
    int quiet;

    wait_line(key("samples"));
    polls = 0;
    data = 32'h1000;
    while (data[12] !== 1'b0 && polls < 200) begin
      wait_core_cycles(230);
      read_ok(TargetTop, TopStatus, data);
      polls++;
    end
    if (data[12] !== 1'b0) begin
      fail($sformatf("still combining %0d lines past the files (STATUS %08h)", line_now() - key("samples"), data));
      return;
    end
    quiet = 0;
    while (quiet < 300 && polls < 100000) begin
      @(negedge core_clk);
      quiet = (axis_tvalid !== 1'b0 || stream.in_slot) ? 0 : quiet + 1;
      polls++;
    end
    if (stream.in_slot)
      fail($sformatf("slot tag %0d not closed with tlast when combining stopped", stream.current_tag));
    for (int lane = 0; lane < 4; lane++) begin
      if (!lanes[lane])
        continue;
      polls = 0;
      data = 32'h1;
      while (data[0] !== 1'b0 && polls < 200) begin
        read_ok(4'(lane), LaneStatus, data);
        if (data[0] !== 1'b0)
          wait_core_cycles(230);
        polls++;
      end
      if (data[2:0] !== 3'b000)
        fail($sformatf("lane %0d STATUS %08h %0d lines past its file, expected unlocked, stopped, no tag",
                       lane, data, lane_edges(lane) - key("samples")));
    end
  endtask

  // config: a partial slot at a stop, and the searching state
  task automatic config_after_stream();
    logic [31:0] data;
    int status;
    int cycles;

    write_ok(TargetTop, TopStop, 32'h0000_000F);
    cycles = 0;
    while (stream.in_slot && cycles < 2000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (stream.in_slot)
      fail($sformatf("slot tag %0d not closed with tlast after STOP", stream.current_tag));
    expect_register(TargetTop, TopStatus, 32'h0000_10FF, 32'h0, "top STATUS after STOP");
    wait_for_silence();

    for (int lane = 0; lane < 4; lane++) begin
      lane_steer_stop(lane);
      start_pulse(0, 4'(1 << lane), 0.0, MinimumReset);
      wait_pulse_done();
      first_access_after_lane_reset(lane);
      lock_by_code_phase(lane);
      write_ok(4'(lane), LaneTagRef, {count_of_line(lane, lane_edges(lane) + SlotSamples), 8'h33});
      write_ok(4'(lane), LaneSearchThreshold, 32'h1);
      write_ok(4'(lane), LaneSearch, 32'h0001_0000);
      expect_register(4'(lane), LaneStatus, 32'h0000_000F, 32'h8, "lane STATUS after a search start");
      write_register(4'(lane), LaneCodePhase, 32'h0001_0123, Refused, status);
      write_register(4'(lane), LaneSearch, 32'h0001_0000, Refused, status);
    end
  endtask

  // acquire: a second search, over the zero samples past the file, restarts its peak at hypothesis 0
  task automatic search_silence();
    logic [31:0] result;
    logic [31:0] energy;
    int polls;

    wait_line(key("samples") + 64);
    for (int lane = 0; lane < 4; lane++) begin
      lane_steer_stop(lane);
      write_ok(4'(lane), LaneSearchThreshold, 32'h1);
      write_ok(4'(lane), LaneSearch, 32'h0001_0000);
    end
    for (int lane = 0; lane < 4; lane++) begin
      polls = 0;
      result = '0;
      while (result[8] !== 1'b1 && polls < 4000) begin
        wait_core_cycles(200);
        read_ok(4'(lane), LaneSearchResult, result);
        polls++;
      end
      read_ok(4'(lane), LanePeakEnergy, energy);
      if (result[9:0] !== 10'h100 || energy[27:0] !== 0)
        fail($sformatf("lane %0d search over zero samples: SEARCH_RESULT %08h, PEAK_ENERGY %0d, expected done, not found, hypothesis 0, energy 0",
                       lane, result, energy[27:0]));
    end
  endtask

  // TAG_REF that gives the lane tag - gap, or tag - gap - 1 until its next slot, for at least 1,096 lines
  task automatic tag_behind(int lane, logic [7:0] tag, int gap);
    int line;
    int slot_start;

    line = lane_edges(lane);
    slot_start = line - ((line - lane_key(lane, "phase")) & (SlotSamples - 1));
    write_ok(4'(lane), LaneTagRef, {count_of_line(lane, slot_start),
                                    8'(tag - 8'(line - slot_start < 3000 ? gap : gap + 1))});
  endtask

  // past the files, lanes started one slot apart each lose lock in their first slot, so that every
  // join finds no active branch and the combining point moves on to the next start tag
  task automatic late_joins();
    logic [7:0] first_tag;
    logic [7:0] last_tag;
    logic [31:0] data;
    logic [31:0] order;
    int count;
    int behind;
    int nearest;
    int status;
    int polls;

    count = key("late_joins");
    behind = count;
    if (behind > 3) begin
      fail($sformatf("late_joins %0d leaves no lane to trail the combining point", count));
      return;
    end
    first_tag = 8'(stream.previous_tag + 8'd1);
    last_tag = 8'(first_tag + 8'(count));

    // the lane after the late joins trails the combining point by six or seven slots
    lane_steer_stop(behind);
    lock_by_code_phase(behind);
    tag_behind(behind, first_tag, 6);
    for (int lane = 0; lane < count; lane++) begin
      lane_steer_stop(lane);
      lock_by_code_phase(lane);
      tag_behind(lane, first_tag, 4);
    end
    write_ok(TargetTop, TopStart, {16'h0, first_tag, 4'h0, 4'h1});
    $display("late joins of lanes 0 to %0d at tags %0d to %0d from line %0d", behind, first_tag, last_tag,
             line_now());

    // a START and a tagged ORDER that every lane tag allows are refused for the combining point alone
    read_ok(TargetTop, TopPosition, data);
    if (data !== {8'h0, first_tag, 16'h0})
      fail($sformatf("top POSITION %08h after the first late join, expected tag %0d index 0", data, first_tag));
    read_ok(TargetTop, TopOrder, order);
    write_register(TargetTop, TopStart, {16'h0, 8'(first_tag - 8'd1), 4'h0, 4'(1 << behind)}, Refused, status);
    write_register(TargetTop, TopOrder, {8'h0, first_tag, order[15:0]}, Refused, status);
    for (int lane = 0; lane <= behind; lane++) begin
      nearest = lane == behind ? 5 : 4;
      read_ok(4'(lane), LaneStatus, data);
      if (data[2] !== 1'b1 || $isunknown(data[15:8]) || !(int'(8'(first_tag - data[15:8])) inside {[nearest:127]}))
        fail($sformatf("lane %0d STATUS %08h after the refusals at tag %0d, expected a valid tag %0d to 127 behind it",
                       lane, data, first_tag, nearest));
    end
    $display("START %0h tag %0d and ORDER tag %0d sent at the combining point's tag %0d, lane %0d at tag %0d",
             4'(1 << behind), 8'(first_tag - 8'd1), first_tag, first_tag, behind, data[15:8]);
    expect_register(TargetTop, TopOrder, 32'h0000_FFFF, order, "top ORDER after the refused ORDER at the combining tag");
    expect_register(TargetTop, TopStatus, 32'h0000_10FF, 32'h1010, "top STATUS after the refusals at the combining tag");

    for (int lane = 1; lane < count; lane++)
      write_ok(TargetTop, TopStart, {16'h0, 8'(first_tag + 8'(lane)), 4'h0, 4'(1 << lane)});
    write_ok(TargetTop, TopStart, {16'h0, last_tag, 4'h0, 4'(1 << behind)});

    polls = 0;
    while (!(stream.previous_tag === last_tag && !stream.in_slot) && polls < (count + 11) * SlotSamples / 8) begin
      wait_core_cycles(16);
      polls++;
    end
    if (stream.previous_tag !== last_tag || stream.in_slot)
      fail($sformatf("late joins: slot tag %0d is the last streamed by line %0d, expected %0d closed with tlast",
                     stream.previous_tag, line_now(), last_tag));
  endtask

  task automatic config_own_tests();
    random_response_ready = 1;
    check_held_lanes();
    check_defaults();
    check_read_back();
    check_refusals_before_start();
    random_response_ready = 0;
    if (line_now() >= key("own_lines"))
      fail($sformatf("register tests ran to line %0d, past own_lines %0d", line_now(), key("own_lines")));
    else
      $display("register tests done at line %0d of %0d", line_now(), key("own_lines"));
  endtask

  // config: refusals while running
  task automatic check_refusals_while_running();
    logic [31:0] data;
    logic [31:0] status_word;
    int status;
    logic [3:0] mask;

    mask = 4'(key("start_mask"));
    expect_register(TargetTop, TopStatus, 32'h0000_00FF, 32'(mask) << 4, "top STATUS after START");
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane])
        expect_register(4'(lane), LaneEnable, 32'h0000_01FF, 32'h100 | 32'(key("start_tag") & 255),
                        "ENABLE read-back after START");
    while (stream.words_seen == 0)
      @(negedge core_clk);
    expect_register(TargetTop, TopStatus, 32'h0000_10FF, 32'h1000 | 32'(mask), "top STATUS while combining");
    for (int lane = 0; lane < 4; lane++) begin
      if (!mask[lane])
        continue;
      read_ok(4'(lane), LaneStatus, status_word);
      if (status_word[2:0] !== 3'b111 || $isunknown(status_word[15:8]))
        fail($sformatf("lane %0d STATUS %08h while running, expected locked, started, tag valid", lane, status_word));
      write_register(4'(lane), LaneCarrierFreq, 32'h0000_1234, Refused, status);
      write_register(4'(lane), LaneTrack, 32'h0012_3456, Refused, status);
      // each refused LOOP write is read back on its own: the second write
      // differs from the held value in lock_mode alone, so a field that the
      // first write changed would be restored by it
      write_register(4'(lane), LaneLoop, 32'h0000_1234, Refused, status);
      expect_register(4'(lane), LaneLoop, LoopMask, 32'(key("lane_loop")), "LOOP after a refused write of 0x1234");
      write_register(4'(lane), LaneLoop, 32'(key("lane_loop")) ^ LockMode, Refused, status);
      write_register(4'(lane), LaneCodePhase, 32'h0001_0123, Refused, status);
      write_register(4'(lane), LaneSearch, 32'h0001_0000, Refused, status);
      write_register(4'(lane), LaneEnable, 32'h0000_0100 | 32'(status_word[15:8]), Refused, status);
      write_register(4'(lane), LaneOrder, 32'h0000_0002 | (32'(8'(status_word[15:8] + 8'd5)) << 16), Refused, status);
      expect_register(4'(lane), LaneCarrierFreq, 32'h00FF_FFFF, 32'(lane_key(lane, "freq")) & 32'h00FF_FFFF,
                      "CARRIER_FREQ after a refused write");
      expect_register(4'(lane), LaneTrack, 32'h00FF_FFFF, 32'(key("track")), "TRACK after a refused write");
      expect_register(4'(lane), LaneLoop, LoopMask, 32'(key("lane_loop")), "LOOP after a refused write");
    end
    write_register(TargetTop, TopLoop, 32'h0000_0111, Refused, status);
    write_register(TargetTop, TopOrder, 32'h0100_0000 | 32'(key("order")), Refused, status);

    // the combining point is in the slot after the one that streams
    read_ok(TargetTop, TopPosition, data);
    if ($isunknown(data) || (data & 32'hFF00_FE00) !== 0 || int'(data[8:0]) >= key("slot_len")
        || data[23:16] !== 8'(stream.previous_tag + 8'd1))
      fail($sformatf("top POSITION %08h while slot tag %0d streams, expected tag %0d and an index below %0d",
                     data, stream.previous_tag, 8'(stream.previous_tag + 8'd1), key("slot_len")));
    write_register(TargetTop, TopStart, {16'h0, 8'(data[23:16] - 8'd1), 4'h0, mask}, Refused, status);
    read_ok(4'(lowest_lane), LaneStatus, status_word);
    if ($isunknown(status_word[15:8]))
      fail($sformatf("lane %0d STATUS %08h while running, expected a known tag", lowest_lane, status_word));
    write_register(TargetTop, TopStart, {16'h0, 8'(status_word[15:8] + 8'd8), 4'h0, 4'h0}, Refused, status);
    write_register(TargetTop, TopStart, {16'h0, 8'(status_word[15:8] + 8'd8), 4'h0, mask & -mask}, Refused, status);
    expect_register(4'(lowest_lane), LaneEnable, 32'h0000_01FF, 32'h100 | 32'(key("start_tag") & 255),
                    "ENABLE after a START refused for an active branch");
    write_register(TargetTop, TopOrder, 32'(key("order")) | (32'(8'(data[23:16] + 8'd1)) << 16), Refused, status);
    expect_register(TargetTop, TopLoop, 32'h0000_0FFF, 32'(key("top_loop")), "top LOOP after a refused write");
    expect_register(TargetTop, TopStatus, 32'h0000_100F, 32'h1000 | 32'(mask), "top STATUS after refusals");
    write_ok(TargetTop, TopEvents, 32'hFFFF_FFFF);
  endtask

  // reset_min
  task automatic pulse_core_reset_with_access(real length);
    logic [31:0] data;
    int status;

    start_pulse(1, 4'h0, 0.0, length);
    #(core_period);
    read_register(TargetTop, TopId, data, Ok, status);
    if (status == 0)
      check_id(TargetTop, data, "in the first access after the core reset");
    wait_pulse_done();
  endtask

  task automatic scramble_state(output logic [31:0] track [4], output logic [31:0] scratch);
    scratch = next_random();
    write_ok(TargetTop, TopScratch, scratch);
    write_ok(TargetTop, TopLoop, next_random() & 32'h0000_0FFF);
    for (int lane = 0; lane < 4; lane++) begin
      track[lane] = next_random() & 32'h00FF_FFFF;
      write_ok(4'(lane), LaneTrack, track[lane]);
      write_ok(4'(lane), LaneSearchThreshold, next_random() & 32'h0FFF_FFFF);
      write_ok(4'(lane), LaneCodePhase, 32'h0001_0000 | (next_random() & 32'h0FFF));
      write_ok(4'(lane), LaneTagRef, next_random() & 32'h00FF_FFFF);
      write_ok(4'(lane), LaneLoop, LoopDefault | LockMode);
    end
  endtask

  task automatic check_steer_pin(int lane, logic [23:0] value, string when);
    if (steer[lane] !== value)
      fail($sformatf("lane %0d steer %06h %s, expected %06h", lane, steer[lane], when, value));
  endtask

  task automatic single_resets();
    logic [31:0] track [4];
    logic [31:0] scratch;

    // core alone
    scramble_state(track, scratch);
    @(negedge core_clk);
    pulse_core_reset_with_access(MinimumReset);
    expect_register(TargetTop, TopScratch, 32'hFFFF_FFFF, 32'h0, "SCRATCH after a minimum core reset");
    expect_register(TargetTop, TopLoop, 32'h0000_0FFF, 32'h873, "top LOOP after a minimum core reset");
    for (int lane = 0; lane < 4; lane++) begin
      first_access_after_lane_reset(lane);
      expect_register(4'(lane), LaneTrack, 32'h00FF_FFFF, track[lane], "lane TRACK kept through a core reset");
      expect_register(4'(lane), LaneLoop, LoopMask, LoopDefault | LockMode, "lane LOOP kept through a core reset");
      expect_register(4'(lane), LaneStatus, 32'h0000_0001, 32'h1, "lane lock kept through a core reset");
    end

    // each lane alone
    for (int lane = 0; lane < 4; lane++) begin
      scramble_state(track, scratch);
      lane_reset_request[lane] = 1'b1;
      #(MinimumReset);
      check_steer_pin(lane, 24'h0, "in reset");
      lane_reset_request[lane] = 1'b0;
      first_access_after_lane_reset(lane);
      expect_register(4'(lane), LaneTrack, 32'h00FF_FFFF, 32'h0, "TRACK after a minimum lane reset");
      expect_register(4'(lane), LaneLoop, LoopMask, LoopDefault, "LOOP after a minimum lane reset");
      expect_register(4'(lane), LaneStatus, 32'h0000_00FF, 32'h0, "lane STATUS after a minimum lane reset");
      expect_register(TargetTop, TopScratch, 32'hFFFF_FFFF, scratch, "SCRATCH kept through a lane reset");
      for (int other = 0; other < 4; other++)
        if (other != lane) begin
          expect_register(4'(other), LaneTrack, 32'h00FF_FFFF, track[other], "other lanes' TRACK through a lane reset");
          expect_register(4'(other), LaneLoop, LoopMask, LoopDefault | LockMode, "other lanes' LOOP through a lane reset");
        end
    end

    // all together
    scramble_state(track, scratch);
    @(negedge core_clk);
    lane_reset_request = 4'hF;
    pulse_core_reset_with_access(MinimumReset);
    lane_reset_request = 4'h0;
    for (int lane = 0; lane < 4; lane++) begin
      first_access_after_lane_reset(lane);
      expect_register(4'(lane), LaneTrack, 32'h00FF_FFFF, 32'h0, "TRACK after minimum resets together");
      expect_register(4'(lane), LaneLoop, LoopMask, LoopDefault, "LOOP after minimum resets together");
      check_steer_pin(lane, 24'h0, "after minimum resets together");
    end
    expect_register(TargetTop, TopLoop, 32'h0000_0FFF, 32'h873, "top LOOP after minimum resets together");
  endtask

  // lane write length
  task automatic measure_transfer(int lane, output int cycles);
    int status;
    write_register(4'(lane), LaneSearchThreshold, 32'h0000_0123, Ok, status);
    cycles = int'(($realtime - last_sent_time) / core_period + 0.5);
  endtask

  // kind 0 is a lane reset alone, 1 the core reset alone, 2 both
  task automatic transfer_trial(int lane, int cycle, int kind, inout int outcomes [3][8]);
    logic [31:0] previous;
    logic [31:0] cut_value;
    logic [31:0] data;
    int status;
    int allowed;

    previous = (next_random() & 32'h0FFF_FFF0) | 32'h1;
    cut_value = (next_random() & 32'h0FFF_FFF0) | 32'h2;
    if (kind == 1)
      write_ok(4'(lane), LaneSearchThreshold, previous);
    allowed = (kind == 0) ? (Ok | Held | Cut) : (Ok | Cut | NoResponse);
    start_pulse(kind != 0, kind != 1 ? 4'(1 << lane) : 4'h0,
                core_period / 2.0 - 1.0 + real'(cycle) * core_period + core_period / 4.0, MinimumReset, 1);
    write_register(4'(lane), LaneSearchThreshold, cut_value, allowed, status);
    wait_pulse_done();
    outcomes[kind][status < 0 ? 7 : status] += 1;

    // first access, no phantom write, handshake in step
    if (kind != 0) begin
      read_register(TargetTop, TopId, data, Ok, status);
      if (status == 0)
        check_id(TargetTop, data, "in the first access after the core reset");
    end
    first_access_after_lane_reset(lane);
    read_ok(4'(lane), LaneSearchThreshold, data);
    if (kind == 1) begin
      if (data !== previous && data !== cut_value)
        fail($sformatf("cycle %0d, core reset: SEARCH_THRESHOLD %08h, expected %08h or %08h",
                       cycle, data, previous, cut_value));
    end else if (data !== 0)
      fail($sformatf("cycle %0d, %s: SEARCH_THRESHOLD %08h after the lane reset, expected 0",
                     cycle, kind == 0 ? "lane reset" : "both resets", data));
    write_ok(4'(lane), LaneSearchThreshold, 32'h0ABC_0000 | 32'(cycle));
    expect_register(4'(lane), LaneSearchThreshold, 32'h0FFF_FFFF, 32'h0ABC_0000 | 32'(cycle),
                    "write and read after a cut transfer");
  endtask

  task automatic transfer_sweep();
    int cycles;
    int outcomes [3][8];
    int lane;

    foreach (outcomes[k, s])
      outcomes[k][s] = 0;
    measure_transfer(0, cycles);
    $display("lane write: %0d core cycles from its last word to its response", cycles);
    for (int cycle = 0; cycle <= cycles + 1; cycle++)
      for (int kind = 0; kind < 3; kind++) begin
        lane = (cycle + kind) % 4;
        transfer_trial(lane, cycle, kind, outcomes);
      end
    for (int kind = 0; kind < 3; kind++)
      $display("%s reset across a transfer: %0d done, %0d held, %0d cut, %0d no response",
               kind == 0 ? "lane" : (kind == 1 ? "core" : "both"),
               outcomes[kind][0], outcomes[kind][2], outcomes[kind][4], outcomes[kind][7]);
    if (outcomes[0][4] == 0)
      note("no lane reset cut a transfer with status 4");
  endtask

  task automatic reset_min_setup();
    single_resets();
    transfer_sweep();
    if (line_now() >= key("own_lines"))
      fail($sformatf("reset checks ran to line %0d, past own_lines %0d", line_now(), key("own_lines")));
    else
      $display("reset checks done at line %0d of %0d", line_now(), key("own_lines"));
  endtask

  // lock_loss runs the lock detector's cases one after the other, each as it runs alone
  initial begin : main
    if (!$value$plusargs("test=%s", bench_run))
      bench_run = "workload";
    if (bench_run == "lock_loss")
      case_names = '{"fade", "slip_sf16", "slip_sf256", "slip_clean", "slip_order", "side_peak", "window_edge",
                     "window_tie", "window_restart"};
    else
      case_names = '{bench_run};
    foreach (case_names[k]) begin
      begin_case(case_names[k], k == 0);
      #0.5;
      run_case();
      case_result();
    end
    finish_run();
  end

  task automatic run_case();
    real power_up;
    real figure;

    if (!params.found) begin
      fail($sformatf("%s/params.txt not found", params.folder));
      return;
    end

    // a missing key fails the case, since a default would accept any release
    if (!params.has("top_id"))
      fail($sformatf("%s/params.txt gives no top_id", params.folder));
    if (!params.has("lane_id"))
      fail($sformatf("%s/params.txt gives no lane_id", params.folder));
    if (!params.has("top_id") || !params.has("lane_id"))
      return;
    top_id = 32'(params.get("top_id"));
    lane_id = 32'(params.get("lane_id"));

    lanes = 4'(key("lanes"));
    lowest_lane = 0;
    while (lowest_lane < 3 && !lanes[lowest_lane])
      lowest_lane++;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane] && !lane_has_samples(lane))
        fail(key("steered") != 0 ? "chips.hex missing or chip_count 0" : $sformatf("lane%0d.hex missing", lane));
    if (key("samples") > source0.MaxSamples)
      fail($sformatf("lane files of %0d lines exceed the bench's table of %0d", key("samples"), source0.MaxSamples));
    if (!stream.has_expected && run_name != "config")
      fail("expect_stream.hex missing");
    if (stream.has_expected && stream.expected_count != key("stream_words"))
      fail($sformatf("expect_stream.hex has %0d words, params say %0d", stream.expected_count, key("stream_words")));
    if (params.has("tready_percent"))
      stream.set_ready(key("tready_percent"));
    for (int loose = 0; loose < key("loose_count"); loose++)
      stream.set_loose(8'(key($sformatf("loose%0d", loose))));
    if (params.has("partial_tag"))
      stream.set_partial(8'(key("partial_tag")));
    if (params.has("tready_release_line"))
      stream.holding = 1;

    // power-up reset, at the minimum length in reset_min
    power_up = (run_name == "reset_min") ? MinimumReset : 2.0 * MinimumReset;
    start_pulse(1, 4'hF, 0.0, power_up);
    #(core_period);
    expect_register(TargetTop, TopId, 32'hFFFF_FFFF, top_id, "ID in the first access after power-up");
    wait_pulse_done();
    if (run_name == "reset_min") begin
      for (int lane = 0; lane < 4; lane++)
        first_access_after_lane_reset(lane);
      reset_min_setup();
    end
    if (run_name == "config")
      config_own_tests();
    if (key("own_lines") > 0)
      write_ok(TargetTop, TopEvents, 32'hFFFF_FFFF);

    standard_setup();
    wait_line(key("start_after"));
    send_start(4'(key("start_mask")), key("start_tag"));
    if (run_name == "config")
      check_refusals_while_running();
    run_schedule();
    wait_stream_done();

    if (params.has("figure_tag")) begin
      figure = stream.throughput(8'(key("figure_tag")), key("figure_slots"));
      if (figure < 0.0)
        fail($sformatf("no %0d whole slots from tag %0d to measure", key("figure_slots"), key("figure_tag")));
      else
        $display("FIGURE combined_msym_s %0.3f", figure);
    end
    if (run_name == "ppm_delay")
      $display("largest difference of buffer fills: %0d words", max_fill_spread);
    if (key("steered") != 0)
      steer_loop_checks();
    if (key("search") != 0)
      check_search_kept();
    final_checks();
    if (run_name == "config") begin
      config_after_stream();
      check_bad_commands();
    end else
      wait_for_silence();
    if (run_name == "acquire")
      search_silence();
    if (key("late_joins") > 0) begin
      late_joins();
      wait_for_silence();
    end
  endtask
endmodule
