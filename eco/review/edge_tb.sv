`timescale 1ns/1ps

module edge_tb;

`include "harness.svh"

  logic [7:0] current_tag [4];
  logic [7:0] start_tag;
  logic [7:0] combining_tag;
  logic [31:0] count;
  logic [31:0] fill_before [4];
  logic [31:0] fill_after [4];
  int largest_fill;
  int waited;
  int expected;

  task automatic lane_tags();
    for (int n = 0; n < 4; n++) begin
      read_value(n[3:0], 8'h01, data);
      current_tag[n] = data[15:8];
      $display("INFO %0t lane %0d STATUS %h", $time, n, data);
    end
  endtask

  task automatic top_status(output logic [31:0] value);
    read_value(TOP, 8'h01, value);
    $display("INFO %0t top STATUS %h", $time, value);
  endtask

  task automatic read_fills(output logic [31:0] fills [4]);
    for (int n = 0; n < 4; n++)
      read_value(TOP, 8'h08 + n, fills[n]);
    $display("INFO %0t FILL %0d %0d %0d %0d", $time, fills[0], fills[1], fills[2], fills[3]);
  endtask

  // tagged order against the buffer rule, slot length 128 now
  task automatic order_case(string name, logic [15:0] order, int new_length, logic [7:0] tag);
    read_fills(fill_before);
    command(WR, TOP, 8'h06, {8'h0, tag, order}, status, data);
    read_fills(fill_after);
    largest_fill = 0;
    for (int n = 0; n < 4; n++)
      if (fill_before[n] > largest_fill)
        largest_fill = fill_before[n];
    expected = ((largest_fill + 127) / 128 + 1) * new_length <= 1008 ? 0 : 3;
    $display("INFO %s: F %0d, (ceil(F/128)+1)*%0d = %0d, status %h", name, largest_fill,
             new_length, ((largest_fill + 127) / 128 + 1) * new_length, status);
    check({name, " status"}, status, expected);
  endtask

  initial begin
    repeat (30) @(posedge core_clk);
    lane_rst_n = 4'hF;
    #0.5;
    core_rst_n = 1;
    repeat (100) @(posedge core_clk);

    // search on zero samples with threshold 0
    write_check("lane 3 SEARCH start", 3, 8'h03, 32'h0001_0100, 0);
    read_value(3, 8'h03, data);
    check("lane 3 SEARCH readback", data, 32'h0000_0100);
    read_value(3, 8'h01, data);
    check("lane 3 STATUS search busy", {28'h0, data[3:0]}, 32'h8);
    write_check("lane 3 SEARCH start while searching", 3, 8'h03, 32'h0001_0100, 3);
    write_check("lane 3 CODE_PHASE while searching", 3, 8'h07, 32'h0001_0000, 3);
    waited = 0;
    do begin
      repeat (1000) @(posedge core_clk);
      read_value(3, 8'h05, data);
      waited++;
    end while (!data[8] && waited < 100);
    $display("INFO search done after about %0d core cycles", waited * 1000);
    check("lane 3 SEARCH_RESULT", data, 32'h0000_0300);
    read_check("lane 3 PEAK_ENERGY", 3, 8'h06, 0, 32'h0);
    read_value(3, 8'h01, data);
    check("lane 3 STATUS after search", data & 32'h0FFF_00FF, 32'h0100_0031);
    read_check("lane 3 CODE_PHASE after search", 3, 8'h07, 0, 32'h0001_0100);

    // lanes 0 to 2 at tag 0x20, lane 3 four tags behind on the same slots
    write_check("lane 3 CODE_PHASE 0", 3, 8'h07, 32'h0001_0000, 0);
    read_value(0, 8'h0E, count);
    count = {8'h0, ((count[23:0] + 24'd200) & 24'hFFF000) + 24'h1000};
    for (int n = 0; n < 3; n++) begin
      write_check($sformatf("lane %0d CODE_PHASE lock", n), n[3:0], 8'h07, 32'h0001_0000, 0);
      write_check($sformatf("lane %0d TAG_REF", n), n[3:0], 8'h08, {count[23:0], 8'h20}, 0);
    end
    write_check("lane 3 TAG_REF", 3, 8'h08, {count[23:0], 8'h1C}, 0);
    waited = 0;
    do begin
      repeat (500) @(posedge core_clk);
      read_value(3, 8'h01, data);
      waited++;
    end while (!data[2] && waited < 100);
    repeat (200) @(posedge core_clk);
    lane_tags();

    start_tag = current_tag[0] + 8'd4;
    write_check("START lanes 0 to 2", TOP, 8'h04, {16'h0, start_tag, 8'h07}, 0);
    waited = 0;
    do begin
      repeat (1000) @(posedge core_clk);
      read_value(TOP, 8'h01, data);
      waited++;
    end while (data[3:0] != 4'h7 && waited < 100);
    top_status(data);

    // mid-slot join at the combining tag
    repeat (3000) @(posedge core_clk);
    read_value(TOP, 8'h02, data);
    combining_tag = data[23:16];
    $display("INFO POSITION %h", data);
    lane_tags();
    check("lane 3 four tags behind the combining point", {24'h0, current_tag[3] + 8'd4}, {24'h0, combining_tag});
    write_check("START lane 3 at the combining tag", TOP, 8'h04, {16'h0, combining_tag, 8'h08}, 3);
    read_value(TOP, 8'h02, data);
    $display("INFO POSITION %h", data);
    top_status(data);
    check("top STATUS after refused join", data, 32'h0000_1007);
    write_check("START lane 3 one past the combining tag", TOP, 8'h04,
                {16'h0, combining_tag + 8'd1, 8'h08}, 0);

    waited = 0;
    do begin
      repeat (1000) @(posedge core_clk);
      read_value(TOP, 8'h01, data);
      waited++;
    end while (data[7:4] != 4'h0 && waited < 200);
    top_status(data);
    check("top STATUS lane 3 joined", data, 32'h0000_100F);
    read_check("EVENTS after join", TOP, 8'h03, 0, 32'h0);

    // buffer rule for tagged orders
    repeat (2000) @(posedge core_clk);
    lane_tags();
    order_case("ORDER 192 a slot", 16'h0083, 192, current_tag[0] + 8'd6);
    order_case("ORDER 168 a slot", 16'h1107, 168, current_tag[0] + 8'd6);
    order_case("ORDER 256 a slot", 16'h0003, 256, current_tag[0] + 8'd6);
    read_check("top ORDER still old", TOP, 8'h06, 0, 32'h0000_0001);

    // core reset with a response held and the stream stalled
    axis_tready = 0;
    repeat (20000) @(posedge core_clk);
    rsp_ready = 0;
    send_word({RD, TOP, 8'h00, 8'h99, 8'h00});
    repeat (20) @(posedge core_clk);
    $display("INFO before core reset: rsp_valid %b axis_tvalid %b", rsp_valid, axis_tvalid);
    #2.1;
    core_rst_n = 0;
    #0.5;
    check("rsp_valid just after core reset falls", {31'h0, rsp_valid}, 0);
    check("axis_tvalid just after core reset falls", {31'h0, axis_tvalid}, 0);
    check("cmd_ready just after core reset falls", {31'h0, cmd_ready}, 0);
    repeat (23) @(posedge core_clk);
    #0.5;
    core_rst_n = 1;
    rsp_ready = 1;
    axis_tready = 1;
    repeat (40) @(posedge core_clk);
    checks++;
    if (responses.size() != 0) begin
      $display("FAIL %0d response words after core reset, first %h", responses.size(), responses[0]);
      errors++;
      responses.delete();
    end
    else
      $display("PASS no stale response after core reset");
    top_status(data);
    check("top STATUS after core reset", data, 32'h0);

    // lanes keep running through the core reset
    lane_tags();
    for (int n = 0; n < 4; n++) begin
      read_value(n[3:0], 8'h01, data);
      check($sformatf("lane %0d locked and started after core reset", n), {30'h0, data[1:0]}, 32'h3);
    end

    // lane ORDER on a started lane
    write_check("lane 0 ORDER immediate while started", 0, 8'h0A, 32'h0100_0003, 3);
    write_check("lane 0 ORDER 1 ahead", 0, 8'h0A, {8'h0, current_tag[0] + 8'd1, 16'h0003}, 3);
    write_check("lane 0 ORDER 128 ahead", 0, 8'h0A, {8'h0, current_tag[0] + 8'd128, 16'h0003}, 3);
    write_check("lane 0 ORDER 127 ahead", 0, 8'h0A, {8'h0, current_tag[0] + 8'd127, 16'h0003}, 0);
    read_value(0, 8'h01, data);
    check("lane 0 order pending", {31'h0, data[7]}, 1);
    write_check("lane 0 ORDER 2 ahead replaces", 0, 8'h0A, {8'h0, current_tag[0] + 8'd2, 16'h0007}, 0);
    waited = 0;
    do begin
      repeat (2000) @(posedge core_clk);
      read_value(0, 8'h0A, data);
      waited++;
    end while (data != 32'h7 && waited < 100);
    check("lane 0 ORDER after activation", data, 32'h0000_0007);
    read_value(0, 8'h01, data);
    check("lane 0 no order pending", {31'h0, data[7]}, 0);
    repeat (200000) @(posedge core_clk);
    read_check("lane 0 ORDER long after", 0, 8'h0A, 0, 32'h0000_0007);

    // lane disable and ENABLE bounds
    lane_tags();
    write_check("lane 1 disable", 1, 8'h09, 32'h0, 0);
    waited = 0;
    do begin
      repeat (2000) @(posedge core_clk);
      read_value(1, 8'h01, data);
      waited++;
    end while (data[1] && waited < 100);
    check("lane 1 stopped", {31'h0, data[1]}, 0);
    current_tag[1] = data[15:8];
    write_check("lane 1 ENABLE 2 ahead", 1, 8'h09, {23'h0, 1'b1, current_tag[1] + 8'd2}, 0);
    write_check("lane 1 second ENABLE", 1, 8'h09, {23'h0, 1'b1, current_tag[1] + 8'd5}, 0);
    read_value(1, 8'h09, data);
    $display("INFO lane 1 ENABLE after second write %h (first tag %h)", data, current_tag[1] + 8'd2);
    write_check("lane 1 TAG_REF while waiting", 1, 8'h08, 32'h0000_0020, 3);

    $display("DONE checks %0d errors %0d", checks, errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
