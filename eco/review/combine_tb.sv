`timescale 1ns/1ps

module combine_tb;

`include "harness.svh"

  // slot framing on the stream
  int words_in_slot = 0;
  logic [7:0] slot_tag;
  int slot_lengths [$];
  logic [7:0] slot_tags [$];
  always @(posedge core_clk)
    if (axis_tvalid && axis_tready) begin
      if (words_in_slot == 0)
        slot_tag = axis_tuser;
      else if (axis_tuser !== slot_tag) begin
        $display("FAIL tuser changed inside a slot: %h then %h", slot_tag, axis_tuser);
        errors++;
      end
      words_in_slot++;
      if (axis_tlast) begin
        $display("INFO %0t slot %h streamed with %0d words", $time, slot_tag, words_in_slot);
        slot_lengths.push_back(words_in_slot);
        slot_tags.push_back(slot_tag);
        words_in_slot = 0;
      end
    end

  logic [7:0] current_tag [4];
  logic [7:0] start_tag;
  logic [31:0] count;
  int waited;

  task automatic lane_tags();
    for (int n = 0; n < 4; n++) begin
      read_value(n[3:0], 8'h01, data);
      current_tag[n] = data[15:8];
      $display("INFO lane %0d STATUS %h", n, data);
    end
  endtask

  task automatic top_status(output logic [31:0] value);
    read_value(TOP, 8'h01, value);
    $display("INFO %0t top STATUS %h", $time, value);
  endtask

  initial begin
    repeat (30) @(posedge core_clk);
    lane_rst_n = 4'hF;
    #0.5;
    core_rst_n = 1;
    repeat (100) @(posedge core_clk);

    // lock every lane at code phase 0 on zero samples
    for (int n = 0; n < 4; n++) begin
      write_check($sformatf("lane %0d CODE_PHASE lock", n), n[3:0], 8'h07, 32'h0001_0000, 0);
      read_value(n[3:0], 8'h0E, count);
      write_check($sformatf("lane %0d TAG_REF", n), n[3:0], 8'h08,
                  {((count[23:0] + 24'd200) & 24'hFFF000) + 24'h1000, 8'h20}, 0);
    end

    // wait for valid tags
    waited = 0;
    do begin
      repeat (500) @(posedge core_clk);
      read_value(0, 8'h01, data);
      waited++;
    end while (!data[2] && waited < 100);
    repeat (200) @(posedge core_clk);
    lane_tags();

    // lane ENABLE bounds on lane 3
    write_check("lane 3 ENABLE 1 ahead", 3, 8'h09, {23'h0, 1'b1, current_tag[3] + 8'd1}, 3);
    write_check("lane 3 ENABLE 128 ahead", 3, 8'h09, {23'h0, 1'b1, current_tag[3] + 8'd128}, 3);
    write_check("lane 3 ENABLE 0 ahead", 3, 8'h09, {23'h0, 1'b1, current_tag[3]}, 3);
    read_value(3, 8'h01, data);
    check("lane 3 not started", {31'h0, data[1]}, 0);

    // START bounds
    write_check("START 3 ahead", TOP, 8'h04, {16'h0, current_tag[0] + 8'd3, 8'h0F}, 3);
    write_check("START 128 ahead", TOP, 8'h04, {16'h0, current_tag[0] + 8'd128, 8'h0F}, 3);
    top_status(data);
    check("top STATUS after refused STARTs", data, 32'h0);
    start_tag = current_tag[0] + 8'd4;
    write_check("START 4 ahead", TOP, 8'h04, {16'h0, start_tag, 8'h07}, 0);
    top_status(data);
    check("top STATUS joining", data, 32'h0000_1070);
    read_check("lane 0 ENABLE after START", 0, 8'h09, 0, {23'h0, 1'b1, start_tag});
    read_value(0, 8'h01, data);
    check("lane 0 STATUS started", {31'h0, data[1]}, 1);

    // refusals while combining and started
    write_check("START of a joining branch", TOP, 8'h04, {16'h0, start_tag, 8'h01}, 3);
    write_check("top LOOP while combining", TOP, 8'h07, 32'h0000_0873, 3);
    write_check("top ORDER immediate while combining", TOP, 8'h06, 32'h0100_0001, 3);
    write_check("lane 0 CARRIER_FREQ started", 0, 8'h02, 32'h0000_0010, 3);
    write_check("lane 0 TRACK started", 0, 8'h0C, 32'h0080_0000, 3);
    write_check("lane 0 LOOP started", 0, 8'h0D, 32'h0000_4000, 3);
    write_check("lane 0 TAG_REF started", 0, 8'h08, 32'h0000_0020, 3);
    write_check("lane 0 CODE_PHASE started", 0, 8'h07, 32'h0001_0000, 3);
    write_check("lane 0 SEARCH start started", 0, 8'h03, 32'h0001_0000, 3);
    read_value(0, 8'h01, data);
    check("lane 0 still locked", {31'h0, data[0]}, 1);

    // wait for the branches to become active
    waited = 0;
    do begin
      repeat (1000) @(posedge core_clk);
      read_value(TOP, 8'h01, data);
      waited++;
    end while (data[3:0] != 4'h7 && waited < 100);
    top_status(data);
    check("top STATUS active", data, 32'h0000_1007);
    read_value(TOP, 8'h02, data);
    $display("INFO POSITION %h", data);
    check("POSITION tag", {24'h0, data[23:16]}, {24'h0, start_tag});
    for (int n = 0; n < 4; n++) begin
      read_value(TOP, 8'h08 + n, data);
      $display("INFO FILL%0d %h", n, data);
    end
    write_check("START of an active branch", TOP, 8'h04, {16'h0, start_tag + 8'd6, 8'h01}, 3);

    // lane 3 joins later
    lane_tags();
    write_check("START lane 3 behind combining point", TOP, 8'h04, {16'h0, start_tag, 8'h08}, 3);
    write_check("START lane 3 join", TOP, 8'h04, {16'h0, current_tag[3] + 8'd4, 8'h08}, 0);
    top_status(data);
    check("top STATUS lane 3 joining", data, 32'h0000_1087);

    // tagged ORDER while combining
    lane_tags();
    write_check("top ORDER tagged 3 ahead", TOP, 8'h06, {8'h0, current_tag[0] + 8'd3, 16'h0003}, 3);
    write_check("top ORDER tagged", TOP, 8'h06, {8'h0, current_tag[0] + 8'd6, 16'h0003}, 0);
    read_check("top ORDER before activation", TOP, 8'h06, 0, 32'h0000_0001);
    read_value(1, 8'h01, data);
    check("lane 1 order change pending", {31'h0, data[7]}, 1);
    read_check("lane 1 ORDER before activation", 1, 8'h0A, 0, 32'h0000_0001);

    // wait for lane 3 to join
    waited = 0;
    do begin
      repeat (1000) @(posedge core_clk);
      read_value(TOP, 8'h01, data);
      waited++;
    end while (data[3:0] != 4'hF && waited < 100);
    top_status(data);
    check("top STATUS all active", data, 32'h0000_100F);

    // lane 2 reset leaves with an event
    @(posedge lane_clk[2]);
    #0.3;
    lane_rst_n[2] = 0;
    repeat (10) @(posedge core_clk);
    top_status(data);
    check("top STATUS lane 2 held and gone", data & 32'h0000_1F0F, 32'h0000_140B);
    repeat (30) @(posedge lane_clk[2]);
    #0.3;
    lane_rst_n[2] = 1;
    repeat (100) @(posedge core_clk);
    read_check("EVENTS after lane 2 reset", TOP, 8'h03, 0, 32'h0000_0400);
    write_check("EVENTS clear of other bits", TOP, 8'h03, 32'h000F_83FF, 0);
    read_check("EVENTS kept", TOP, 8'h03, 0, 32'h0000_0400);
    write_check("EVENTS clear", TOP, 8'h03, 32'h0000_0400, 0);
    read_check("EVENTS cleared", TOP, 8'h03, 0, 32'h0);
    read_check("lane 2 STATUS after reset", 2, 8'h01, 0, 32'h0);
    read_check("lane 2 LOOP after reset", 2, 8'h0D, 0, 32'h0000_4000);

    // order activation
    waited = 0;
    do begin
      repeat (1000) @(posedge core_clk);
      read_value(TOP, 8'h06, data);
      waited++;
    end while (data != 32'h3 && waited < 200);
    check("top ORDER after activation", data, 32'h0000_0003);
    read_check("lane 1 ORDER after activation", 1, 8'h0A, 0, 32'h0000_0003);
    repeat (20000) @(posedge core_clk);

    // STOP lane 1, then the rest
    write_check("STOP lane 1", TOP, 8'h05, 32'h0000_0002, 0);
    top_status(data);
    check("top STATUS after STOP lane 1", data, 32'h0000_1009);
    read_check("EVENTS after STOP", TOP, 8'h03, 0, 32'h0);
    write_check("STOP all", TOP, 8'h05, 32'h0000_000F, 0);
    repeat (2000) @(posedge core_clk);
    top_status(data);
    check("top STATUS after STOP all", data, 32'h0);
    read_check("EVENTS after STOP all", TOP, 8'h03, 0, 32'h0);
    write_check("top LOOP after combining", TOP, 8'h07, 32'h0000_0873, 0);
    repeat (20000) @(posedge core_clk);
    $display("INFO slot lengths:");
    foreach (slot_lengths[i])
      $display("INFO   slot %h: %0d words", slot_tags[i], slot_lengths[i]);
    $display("INFO words after the last tlast: %0d", words_in_slot);

    $display("DONE checks %0d errors %0d", checks, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
