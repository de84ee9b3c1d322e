  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic [3:0]  lane_clk = 0;
  logic [3:0]  lane_rst_n = 0;

  logic [31:0] cmd_data = 0;
  logic        cmd_valid = 0;
  wire         cmd_ready;
  wire  [31:0] rsp_data;
  wire         rsp_valid;
  logic        rsp_ready = 1;

  wire  [31:0] axis_tdata;
  wire  [7:0]  axis_tuser;
  wire         axis_tlast;
  wire         axis_tvalid;
  logic        axis_tready = 1;

  wire  [23:0] steer [4];
  wire  [3:0]  lane_scan_out [4];
  wire  [3:0]  scan_out;

  always #4.3475 core_clk = ~core_clk;
  always #8.1375 lane_clk[0] = ~lane_clk[0];
  always #8.1380 lane_clk[1] = ~lane_clk[1];
  always #8.1370 lane_clk[2] = ~lane_clk[2];
  always #8.1385 lane_clk[3] = ~lane_clk[3];

  shc dut (
    .lane0_clk(lane_clk[0]), .lane0_rst_n(lane_rst_n[0]),
    .lane0_sample_i(10'd0), .lane0_sample_q(10'd0), .lane0_steer(steer[0]),
    .lane0_scan_in(4'd0), .lane0_scan_out(lane_scan_out[0]),
    .lane1_clk(lane_clk[1]), .lane1_rst_n(lane_rst_n[1]),
    .lane1_sample_i(10'd0), .lane1_sample_q(10'd0), .lane1_steer(steer[1]),
    .lane1_scan_in(4'd0), .lane1_scan_out(lane_scan_out[1]),
    .lane2_clk(lane_clk[2]), .lane2_rst_n(lane_rst_n[2]),
    .lane2_sample_i(10'd0), .lane2_sample_q(10'd0), .lane2_steer(steer[2]),
    .lane2_scan_in(4'd0), .lane2_scan_out(lane_scan_out[2]),
    .lane3_clk(lane_clk[3]), .lane3_rst_n(lane_rst_n[3]),
    .lane3_sample_i(10'd0), .lane3_sample_q(10'd0), .lane3_steer(steer[3]),
    .lane3_scan_in(4'd0), .lane3_scan_out(lane_scan_out[3]),
    .cmd_data(cmd_data), .cmd_valid(cmd_valid), .cmd_ready(cmd_ready),
    .rsp_data(rsp_data), .rsp_valid(rsp_valid), .rsp_ready(rsp_ready),
    .axis_tdata(axis_tdata), .axis_tuser(axis_tuser), .axis_tlast(axis_tlast),
    .axis_tvalid(axis_tvalid), .axis_tready(axis_tready),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .scan_clk(1'b0), .scan_en(1'b0), .test_mode(1'b0),
    .scan_in(4'd0), .scan_out(scan_out)
  );

  localparam logic [3:0] WR = 4'd1;
  localparam logic [3:0] RD = 4'd2;
  localparam logic [3:0] TOP = 4'd8;

  int errors = 0;
  int checks = 0;
  logic [7:0] sequence_number = 8'h10;

  // response capture
  logic [31:0] responses [$];
  always @(posedge core_clk)
    if (rsp_valid && rsp_ready)
      responses.push_back(rsp_data);

  // stream capture
  int stream_words = 0;
  logic [7:0] last_tuser;
  always @(posedge core_clk)
    if (axis_tvalid && axis_tready) begin
      stream_words++;
      last_tuser = axis_tuser;
    end

  // ports in reset
  always @(posedge core_clk)
    if (!core_rst_n && (cmd_ready || rsp_valid || axis_tvalid)) begin
      $display("FAIL %0t port active in core reset: cmd_ready=%b rsp_valid=%b axis_tvalid=%b",
               $time, cmd_ready, rsp_valid, axis_tvalid);
      errors++;
    end

  task automatic check(string name, logic [31:0] got, logic [31:0] expected);
    checks++;
    if (got === expected)
      $display("PASS %s: %h", name, got);
    else begin
      $display("FAIL %s: got %h expected %h", name, got, expected);
      errors++;
    end
  endtask

  task automatic note(string name, logic [31:0] got);
    $display("INFO %s: %h", name, got);
  endtask

  task automatic send_word(logic [31:0] word);
    @(posedge core_clk);
    #0.5;
    cmd_data = word;
    cmd_valid = 1;
    do @(posedge core_clk); while (!cmd_ready);
    #0.5;
    cmd_valid = 0;
    cmd_data = 32'hx;
  endtask

  task automatic receive_word(output logic [31:0] word);
    int waited = 0;
    while (responses.size() == 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (responses.size() == 0) begin
      $display("FAIL %0t no response word", $time);
      errors++;
      word = 32'hdead_0000;
    end
    else
      word = responses.pop_front();
  endtask

  // one command and its response
  task automatic command(input logic [3:0] opcode, input logic [3:0] target,
                         input logic [7:0] address, input logic [31:0] data,
                         output logic [7:0] status, output logic [31:0] read_data,
                         input logic [7:0] reserved = 8'h00);
    logic [31:0] header;
    logic [31:0] answer;
    header = {opcode, target, address, sequence_number, reserved};
    send_word(header);
    if (opcode != RD)
      send_word(data);
    receive_word(answer);
    checks++;
    if (answer[31:8] !== header[31:8]) begin
      $display("FAIL echo: header %h answer %h", header, answer);
      errors++;
    end
    status = answer[7:0];
    read_data = 32'h0;
    if (opcode == RD)
      receive_word(read_data);
    repeat (30) @(posedge core_clk);
    if (responses.size() != 0) begin
      $display("FAIL extra response words after %h: %0d, first %h", header,
               responses.size(), responses[0]);
      errors++;
      responses.delete();
    end
    sequence_number++;
  endtask

  task automatic read_check(string name, logic [3:0] target, logic [7:0] address,
                            logic [7:0] expected_status, logic [31:0] expected_data,
                            logic [7:0] reserved = 8'h00);
    logic [7:0] status;
    logic [31:0] data;
    command(RD, target, address, 0, status, data, reserved);
    check({name, " status"}, status, expected_status);
    check({name, " data"}, data, expected_data);
  endtask

  task automatic write_check(string name, logic [3:0] target, logic [7:0] address,
                             logic [31:0] data, logic [7:0] expected_status);
    logic [7:0] status;
    logic [31:0] unused;
    command(WR, target, address, data, status, unused);
    check({name, " status"}, status, expected_status);
  endtask

  task automatic read_value(logic [3:0] target, logic [7:0] address, output logic [31:0] data);
    logic [7:0] status;
    command(RD, target, address, 0, status, data);
    if (status != 0) begin
      $display("FAIL read %h/%h status %h", target, address, status);
      errors++;
    end
  endtask

  logic [7:0] status;
  logic [31:0] data;
  logic [31:0] header;
  logic [31:0] answer;
  logic [31:0] first_count;
  logic [31:0] second_count;
  int ready_cycles;

  // marks the header handshake of the next command
  task automatic send_word_seen();
    do @(posedge core_clk); while (!(cmd_valid && cmd_ready));
  endtask
