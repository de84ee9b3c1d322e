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

  localparam int MaxSamples = 1 << 18;
  localparam int MaxSteer = 4096;
  localparam real NominalPeriod = 16.275;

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
  logic [23:0] steer_last;

  initial begin
    clk = 1'b0;
    sample_i = '0;
    sample_q = '0;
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
    steer_last = '0;
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    rst_n = run_name == "reset_min";
    params = new(run_name);
    params.load();
    load_files();
    period = NominalPeriod / (1.0 + real'(params.get($sformatf("lane%0d_ppm_x10", lane), 0)) * 1.0e-7);
    start_delay = 0.41 + 3.73 * real'(lane);
  end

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

    // wait for the period, which the block above reads at time 0
    #0.001;
    next_edge = start_delay;
    forever begin
      #(next_edge - $realtime);
      clk = ~clk;
      next_edge = next_edge + period / 2.0;
    end
  end
  /* verilator lint_on ZERODLY */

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

    phase = $realtime - start_delay;
    phase = phase - period * $floor(phase / period);
    return phase < window || period - phase < window;
  endfunction

  // the front end keeps streaming through any reset of the lane
  always @(posedge clk)
    if (streaming)
      edges++;

  always @(negedge clk) begin
    if (edges < sample_lines) begin
      sample_i = samples[edges][19:10];
      sample_q = samples[edges][9:0];
    end else begin
      sample_i = '0;
      sample_q = '0;
    end
  end

  function automatic void steer_start();
    steer_recording = 1;
    steer_seen = 0;
    steer_mismatches = 0;
  endfunction

  function automatic void steer_stop();
    steer_recording = 0;
  endfunction

  // changes past the last line of the file are counted but not compared
  always @(negedge clk) begin
    if (steer_recording && (steer_seen == 0 || steer != steer_last)) begin
      if (has_steer && steer_seen < steer_expected_count && steer != steer_expected[steer_seen][23:0]) begin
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
