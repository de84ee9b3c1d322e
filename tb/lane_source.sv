`timescale 1ns/1ps

module lane_source (
  input  logic [1:0]  lane,
  input  logic        reset_request,
  output logic        clk,
  output logic        rst_n,
  output logic [9:0]  sample_i,
  output logic [9:0]  sample_q,
  input  logic [23:0] steer
);

  // the long runs outside the sign-off bench define a larger table, which would slow every other run
`ifndef LANE_FILE_LINES
`define LANE_FILE_LINES 262144
`endif
  localparam int MaxSamples = `LANE_FILE_LINES;
  localparam int MaxSteer = 4096;
  localparam real NominalPeriod = 16.275;
  localparam int MaxChips = 1 << 17;
  localparam int MaxLatency = 4096;
  localparam int MaxLoopSlots = 64;
  localparam int SlotSamples = 4096;
  localparam real Pi = 3.14159265358979;

  case_params params;
  string run_name;
  logic [19:0] samples [MaxSamples];
  int sample_lines;
  bit has_samples;
  real period;
  real start_delay;

  // line on the pins, counted from the first release
  bit streaming;
  int edges;
  int release_index;

  // steering comparison
  logic [24:0] steer_expected [MaxSteer];
  int steer_expected_count;
  bit has_steer;
  bit steer_recording;
  int steer_seen;
  int steer_mismatches;
  int steer_unknown;
  logic [23:0] steer_last;

  // steered front end: the sample clock and the LO follow the steering word
  bit steered;
  bit following;
  logic [19:0] chips [MaxChips];
  int chip_count;
  real free_period;
  real steer_sign;
  real steer_scale;
  int steer_latency;
  longint steer_range;
  logic [23:0] steer_base;
  logic [23:0] steer_line [MaxLatency];
  int falls;
  real rise_time;
  real line0_time;
  real lo_ratio;
  real gain;
  real carrier;
  real phase0;
  real chip0;
  real noise;
  logic [31:0] noise_state;
  int noise_line;
  real noise_i;
  real noise_q;

  // loop figures from the start slot on
  int phase_line;
  int start_line;
  int loop_slots;
  int settle_slots;
  real slot_time [MaxLoopSlots + 1];
  int slots_timed;
  real worst_code_error;
  real worst_settled_code_error;

  // clock control, so that a run of several cases can restart every lane clock at a new origin
  bit clock_running = 0;
  bit clock_parked = 1;
  real clock_origin = 0.0;

  initial begin
    clk = 1'b0;
    sample_i = '0;
    sample_q = '0;
  end

  // fresh state for one case, with the reset pin kept as the request holds it
  function automatic void reload(string name);
    run_name = name;
    rst_n = !reset_request;
    streaming = 0;
    edges = 0;
    release_index = 0;
    sample_lines = 0;
    has_samples = 0;
    steer_expected_count = 0;
    has_steer = 0;
    steer_recording = 0;
    steer_seen = 0;
    steer_mismatches = 0;
    steer_unknown = 0;
    steer_last = '0;
    params = new(run_name);
    params.load();
    load_files();
    period = NominalPeriod / (1.0 + real'(params.get($sformatf("lane%0d_ppm_x10", lane), 0)) * 1.0e-7);
    start_delay = 0.41 + 3.73 * real'(lane);
    setup_front_end();
  endfunction

  function automatic void start_clock(real origin);
    clock_origin = origin;
    clock_running = 1;
  endfunction

  function automatic void stop_clock();
    clock_running = 0;
  endfunction

  function automatic real lane_value(string name, longint fallback = 0);
    return real'(params.get($sformatf("lane%0d_%s", lane, name), fallback));
  endfunction

  function automatic void setup_front_end();
    string file;
    int fd;

    steered = params.get("steered", 0) != 0;
    following = 0;
    falls = 0;
    rise_time = 0.0;
    line0_time = 0.0;
    slots_timed = 0;
    worst_code_error = 0.0;
    worst_settled_code_error = 0.0;
    chip_count = 0;
    noise_line = -1;
    free_period = period;
    if (!steered)
      return;
    if (!$value$plusargs("steer_sign=%f", steer_sign))
      steer_sign = 1.0;
    steer_scale = 2.0 ** (-real'(params.get("steer_scale_log2", 30)));
    steer_latency = int'(params.get("steer_latency", 1));
    if (steer_latency < 1 || steer_latency >= MaxLatency)
      $error("lane %0d: steer_latency %0d outside 1 to %0d", lane, steer_latency, MaxLatency - 1);
    steer_range = params.get("steer_range", 0);
    steer_base = 24'(params.get("track", 0));
    lo_ratio = real'(params.get("lo_ratio", 0));
    noise = real'(params.get("noise", 0));
    noise_state = 32'(params.get("noise_seed", 1)) ^ (32'h9E37_79B9 * 32'(lane + 1));
    gain = lane_value("gain", 1000) / 1000.0;
    carrier = lane_value("carrier") / 16777216.0;
    phase0 = lane_value("phase0") / 65536.0;
    chip0 = lane_value("x0") / 1048576.0;
    phase_line = int'(params.get($sformatf("lane%0d_phase", lane), 0));
    start_line = int'(params.get($sformatf("lane%0d_start_line", lane), 0));
    loop_slots = int'(params.get("loop_slots", 0));
    settle_slots = int'(params.get("settle_slots", 0));
    if (loop_slots > MaxLoopSlots)
      loop_slots = MaxLoopSlots;
    foreach (steer_line[k])
      steer_line[k] = steer_base;

    foreach (chips[k])
      chips[k] = '0;
    file = params.path("chips.hex");
    fd = $fopen(file, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh(file, chips);
      chip_count = int'(params.get("chip_count", 0));
      sample_lines = int'(params.get("samples", 0));
      has_samples = chip_count > 0;
    end
  endfunction

  function automatic void load_files();
    string file;
    int fd;

    foreach (samples[k])
      samples[k] = '0;
    file = params.path($sformatf("lane%0d.hex", lane));
    fd = $fopen(file, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh(file, samples);
      sample_lines = int'(params.get("samples", 0));
      has_samples = 1;
    end

    foreach (steer_expected[k])
      steer_expected[k] = 25'h100_0000;
    file = params.path($sformatf("expect_steer%0d.hex", lane));
    fd = $fopen(file, "r");
    if (fd != 0) begin
      $fclose(fd);
      $readmemh(file, steer_expected);
      has_steer = 1;
      while (steer_expected_count < MaxSteer && !steer_expected[steer_expected_count][24])
        steer_expected_count++;
    end
  endfunction

  // edges placed on absolute times, so that the offset in ppm holds over the run
  /* verilator lint_off ZERODLY */
  initial begin
    real next_edge;

    forever begin
      wait (clock_running);
      clock_parked = 0;
      clk = 1'b0;
      next_edge = clock_origin + start_delay;
      rise_time = next_edge;
      while (clock_running) begin
        #(next_edge - $realtime);
        if (!clock_running)
          break;
        clk = ~clk;
        if (steered) begin
          if (clk) begin
            period = steered_period();
            rise_time = next_edge + period;
          end else begin
            if (following && $isunknown(steer)) begin
              if (steer_unknown == 0)
                $display("MISMATCH at %0.3f us: lane %0d steering word %06h has unknown bits", $realtime / 1000.0,
                         lane, steer);
              steer_unknown++;
            end
            steer_line[falls % MaxLatency] = following ? steer : steer_base;
            falls++;
          end
        end
        next_edge = next_edge + period / 2.0;
      end
      clk = 1'b0;
      clock_parked = 1;
    end
  end
  /* verilator lint_on ZERODLY */

  // The word is taken at falling edges, half a cycle after the design changes it, and sets the
  // period of the cycle that starts steer_latency falling edges later.
  function automatic real steered_period();
    longint offset;

    offset = longint'(steer_line[(falls - steer_latency + MaxLatency) % MaxLatency]) - longint'(steer_base);
    if (offset > steer_range)
      offset = steer_range;
    if (offset < -steer_range)
      offset = -steer_range;
    return free_period / (1.0 + steer_sign * steer_scale * real'(offset));
  endfunction

  function automatic logic [31:0] next_noise_word();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  function automatic real gaussian();
    real radius;
    real angle;

    radius = $sqrt(-2.0 * $ln((real'(next_noise_word()) + 1.0) / 4294967296.0));
    angle = 2.0 * Pi * real'(next_noise_word()) / 4294967296.0;
    return radius * $cos(angle);
  endfunction

  function automatic logic [9:0] quantize(real value);
    real level;

    level = $floor(value + 0.5);
    if (level > 511.0)
      level = 511.0;
    if (level < -512.0)
      level = -512.0;
    return 10'($rtoi(level));
  endfunction

  function automatic real chip_part(int index, bit quadrature);
    logic [9:0] value;

    if (index < 0 || index >= chip_count)
      return 0.0;
    value = quadrature ? chips[index][9:0] : chips[index][19:10];
    return real'($signed(value));
  endfunction

  // the waveform at the rising edge that takes line, through the LO of the same reference
  task automatic steered_sample(int line);
    real position;
    real fraction;
    int index;
    real wave_i;
    real wave_q;
    real angle;
    real error;

    if (line == 0)
      line0_time = rise_time;
    position = (rise_time - line0_time) / NominalPeriod;
    angle = 2.0 * Pi * (phase0 + carrier * position + lo_ratio * (position - real'(line)));
    position = chip0 + position / 2.0;
    index = $rtoi($floor(position));
    fraction = position - real'(index);
    wave_i = (1.0 - fraction) * chip_part(index, 0) + fraction * chip_part(index + 1, 0);
    wave_q = (1.0 - fraction) * chip_part(index, 1) + fraction * chip_part(index + 1, 1);
    // line 0 is presented at every falling edge until the release, with one noise draw
    if (line != noise_line) begin
      noise_i = noise * gaussian();
      noise_q = noise * gaussian();
      noise_line = line;
    end
    sample_i = quantize(gain * (wave_i * $cos(angle) - wave_q * $sin(angle)) + noise_i);
    sample_q = quantize(gain * (wave_i * $sin(angle) + wave_q * $cos(angle)) + noise_q);

    // residual by slot, code phase error on prompt samples
    if (line < start_line || line > start_line + loop_slots * SlotSamples)
      return;
    if ((line - start_line) % SlotSamples == 0) begin
      slot_time[(line - start_line) / SlotSamples] = rise_time;
      slots_timed = (line - start_line) / SlotSamples;
    end
    if ((line - phase_line) % 2 != 0 || line == start_line + loop_slots * SlotSamples)
      return;
    error = position - real'(line - phase_line) / 2.0;
    error = error - 2048.0 * $floor(error / 2048.0 + 0.5);
    if (error < 0.0)
      error = -error;
    if (error > worst_code_error)
      worst_code_error = error;
    if (line >= start_line + settle_slots * SlotSamples && error > worst_settled_code_error)
      worst_settled_code_error = error;
  endtask

  function automatic real slot_residual_ppm(int slot);
    return (real'(SlotSamples) * NominalPeriod / (slot_time[slot + 1] - slot_time[slot]) - 1.0) * 1.0e6;
  endfunction

  // worst residual over the slots from settle_slots on
  function automatic void loop_figures(output real free_ppm, output real first_ppm, output real last_ppm,
                                       output real worst_settled_ppm, output real worst_code,
                                       output real worst_settled_code, output int slots);
    real residual;

    free_ppm = (NominalPeriod / free_period - 1.0) * 1.0e6;
    slots = slots_timed;
    first_ppm = slots > 0 ? slot_residual_ppm(0) : 0.0;
    last_ppm = slots > 0 ? slot_residual_ppm(slots - 1) : 0.0;
    worst_settled_ppm = 0.0;
    for (int slot = settle_slots; slot < slots; slot++) begin
      residual = slot_residual_ppm(slot);
      if (residual < 0.0)
        residual = -residual;
      if (residual > worst_settled_ppm)
        worst_settled_ppm = residual;
    end
    worst_code = worst_code_error;
    worst_settled_code = worst_settled_code_error;
  endfunction

  // a release within 0.5 ns of a rising edge moves by 1 ns, so that the first edge after it is unambiguous
  always @(posedge reset_request)
    rst_n = 1'b0;

  always @(negedge reset_request) begin
    if (near_rise(0.5))
      #1.0;
    rst_n = 1'b1;
    streaming = 1;
    release_index = edges;
  end

  function automatic bit near_rise(real window);
    real phase;

    phase = $realtime - clock_origin - start_delay;
    phase = phase - period * $floor(phase / period);
    return phase < window || period - phase < window;
  endfunction

  // the front end keeps streaming through any reset of the lane
  always @(posedge clk)
    if (streaming)
      edges++;

  always @(negedge clk) begin
    if (steered && edges < sample_lines)
      steered_sample(edges);
    else if (edges < sample_lines) begin
      sample_i = samples[edges][19:10];
      sample_q = samples[edges][9:0];
    end else begin
      sample_i = '0;
      sample_q = '0;
    end
  end

  function automatic void steer_start();
    following = steered;
    steer_recording = 1;
    steer_seen = 0;
    steer_mismatches = 0;
  endfunction

  function automatic void steer_stop();
    steer_recording = 0;
  endfunction

  // changes past the last line of the file are counted but not compared
  always @(negedge clk) begin
    if (steer_recording && (steer_seen == 0 || steer !== steer_last)) begin
      if (has_steer && steer_seen < steer_expected_count && steer !== steer_expected[steer_seen][23:0]) begin
        if (steer_mismatches == 0)
          $display("MISMATCH at %0.3f us: lane %0d steering word %0d at line %0d: got %06h, expected %06h",
                   $realtime / 1000.0, lane, steer_seen, edges, steer, steer_expected[steer_seen][23:0]);
        steer_mismatches++;
      end
      steer_seen++;
      steer_last = steer;
    end
  end
endmodule
