`timescale 1ns/1ps

module lane_tb;

`include "harness.svh"

  logic [31:0] count;
  logic [23:0] reference;
  logic [31:0] lane_status;
  logic [7:0] tag;
  int waited;

  task automatic sample_count(input logic [3:0] lane, output logic [31:0] value);
    read_value(lane, 8'h0E, value);
  endtask

  // wait until the lane count passes a value
  task automatic wait_count(input logic [3:0] lane, input logic [23:0] target);
    logic [31:0] now;
    do begin
      repeat (50) @(posedge core_clk);
      sample_count(lane, now);
    end while ($signed(now[23:0] - target) < 0);
  endtask

  task automatic status_at(input string name, input logic [3:0] lane);
    read_value(lane, 8'h01, lane_status);
    sample_count(lane, count);
    $display("INFO %s: lane %0d STATUS %h at count %0d (slot %0d + %0d)", name, lane,
             lane_status, count, count / 4096, count % 4096);
  endtask

  initial begin
    repeat (30) @(posedge core_clk);
    lane_rst_n = 4'hF;
    #0.5;
    core_rst_n = 1;
    repeat (100) @(posedge core_clk);

    // TAG_REF on a slot's first sample
    write_check("lane 0 CODE_PHASE", 0, 8'h07, 32'h0001_0000, 0);
    sample_count(0, count);
    reference = ((count[23:0] + 24'd300) & 24'hFFF000) + 24'h1000;
    write_check("lane 0 TAG_REF on a slot start", 0, 8'h08, {reference, 8'h40}, 0);
    wait_count(0, reference + 24'd200);
    status_at("TAG_REF on a slot start", 0);
    check("tag valid in the slot that starts at N", {30'h0, lane_status[2], 1'b0}, 32'h4 >> 1);
    check("tag of the slot that starts at N", {24'h0, lane_status[15:8]}, 32'h40);

    // TAG_REF one past a slot's first sample
    write_check("lane 1 CODE_PHASE", 1, 8'h07, 32'h0001_0000, 0);
    sample_count(1, count);
    reference = ((count[23:0] + 24'd300) & 24'hFFF000) + 24'h1001;
    write_check("lane 1 TAG_REF one past a slot start", 1, 8'h08, {reference, 8'h40}, 0);
    wait_count(1, reference + 24'd200);
    status_at("TAG_REF one past, same slot", 1);
    check("no tag before the next slot", {31'h0, lane_status[2]}, 0);
    wait_count(1, reference + 24'd4095 + 24'd200);
    status_at("TAG_REF one past, next slot", 1);
    check("tag valid in the next slot", {31'h0, lane_status[2]}, 1);
    check("tag of the next slot", {24'h0, lane_status[15:8]}, 32'h40);

    // TAG_REF with N in the past
    write_check("lane 2 CODE_PHASE", 2, 8'h07, 32'h0001_0000, 0);
    repeat (3000) @(posedge core_clk);
    sample_count(2, count);
    reference = count[23:0] - 24'd10000;
    $display("INFO lane 2 count %0d, TAG_REF N %0d, slot starts in between %0d", count, reference,
             (count[23:0] / 4096) - ((reference + 24'd4095) / 4096) + 1);
    write_check("lane 2 TAG_REF in the past", 2, 8'h08, {reference, 8'h40}, 0);
    repeat (200) @(posedge core_clk);
    status_at("TAG_REF in the past", 2);
    wait_count(2, ((count[23:0] & 24'hFFF000) + 24'h1000 + 24'd200));
    status_at("TAG_REF in the past, next slot", 2);

    // search on a locked lane
    write_check("lane 0 SEARCH_THRESHOLD", 0, 8'h04, 32'h0000_0001, 0);
    write_check("lane 0 SEARCH start", 0, 8'h03, 32'h0000_1200 | 32'h0001_0000, 0);
    read_value(0, 8'h01, data);
    check("search clears lock and tag", {29'h0, data[3], data[2], data[0]}, 32'h4);
    waited = 0;
    do begin
      repeat (1000) @(posedge core_clk);
      read_value(0, 8'h05, data);
      waited++;
    end while (!data[8] && waited < 100);
    check("search on zero samples, threshold 1", data, 32'h0000_0100);
    read_value(0, 8'h01, data);
    check("lane 0 STATUS after failed search", data & 32'h0000_00FF, 32'h0000_0010);
    write_check("lane 0 TAG_REF after failed search", 0, 8'h08, 32'h0000_0040, 3);

    // disable during the wait cancels the start
    status_at("lane 1 before ENABLE", 1);
    tag = lane_status[15:8];
    write_check("lane 1 ENABLE 3 ahead", 1, 8'h09, {23'h0, 1'b1, tag + 8'd3}, 0);
    read_value(1, 8'h01, data);
    check("lane 1 started while waiting", {31'h0, data[1]}, 1);
    write_check("lane 1 disable while waiting", 1, 8'h09, 32'h0, 0);
    read_value(1, 8'h01, data);
    check("lane 1 not started after disable in the wait", {31'h0, data[1]}, 0);
    write_check("lane 1 CARRIER_FREQ after cancelled start", 1, 8'h02, 32'h10, 0);

    // enable after a disable cancels the stop
    status_at("lane 1 before second ENABLE", 1);
    tag = lane_status[15:8];
    write_check("lane 1 ENABLE 2 ahead", 1, 8'h09, {23'h0, 1'b1, tag + 8'd2}, 0);
    wait_count(1, (count[23:0] & 24'hFFF000) + 24'h2000 + 24'd300);
    status_at("lane 1 running", 1);
    check("lane 1 running", {31'h0, lane_status[1]}, 1);
    tag = lane_status[15:8];
    write_check("lane 1 ORDER tagged", 1, 8'h0A, {8'h0, tag + 8'd10, 16'h0003}, 0);
    write_check("lane 1 disable", 1, 8'h09, 32'h0, 0);
    read_value(1, 8'h01, data);
    check("lane 1 still started until the slot ends", {31'h0, data[1]}, 1);
    write_check("lane 1 ENABLE after disable", 1, 8'h09, {23'h0, 1'b1, tag + 8'd2}, 0);
    wait_count(1, (count[23:0] & 24'hFFF000) + 24'h2000 + 24'd300);
    status_at("lane 1 after the slot end", 1);
    check("lane 1 stop cancelled", {31'h0, lane_status[1]}, 1);

    // pending order cancelled by CODE_PHASE
    write_check("lane 1 disable again", 1, 8'h09, 32'h0, 0);
    sample_count(1, count);
    wait_count(1, (count[23:0] & 24'hFFF000) + 24'h1000 + 24'd300);
    status_at("lane 1 stopped", 1);
    check("lane 1 stopped, order pending", {30'h0, lane_status[7], lane_status[1]}, 32'h2);
    write_check("lane 1 CODE_PHASE while stopped", 1, 8'h07, 32'h0001_0000, 0);
    status_at("lane 1 after CODE_PHASE", 1);
    check("order change cancelled and tag invalid", {30'h0, lane_status[7], lane_status[2]}, 0);
    read_check("lane 1 ORDER after cancel", 1, 8'h0A, 0, 32'h0000_0001);

    // minimum lane reset in a transfer
    write_check("lane 3 CARRIER_FREQ", 3, 8'h02, 32'h0000_0777, 0);
    for (int delay = 0; delay < 14; delay++) begin
      fork
        command(RD, 3, 8'h02, 0, status, data);
        begin
          send_word_seen();
          repeat (delay) @(posedge core_clk);
          #0.3;
          lane_rst_n[3] = 0;
          repeat (12) @(posedge lane_clk[3]);
          #0.3;
          lane_rst_n[3] = 1;
        end
      join
      $display("INFO lane 3 minimum reset %0d core cycles after header: status %h data %h",
               delay, status, data);
      repeat (40) @(posedge core_clk);
      read_check($sformatf("lane 3 CARRIER_FREQ after reset %0d", delay), 3, 8'h02, 0, 32'h0);
      read_check($sformatf("lane 3 LOOP after reset %0d", delay), 3, 8'h0D, 0, 32'h0000_4000);
      write_check($sformatf("lane 3 CARRIER_FREQ again %0d", delay), 3, 8'h02, 32'h0000_0777, 0);
    end

    // minimum core reset in a transfer
    for (int delay = 0; delay < 20; delay++) begin
      fork
        begin
          send_word({RD, 4'd3, 8'h02, 8'h66, 8'h00});
        end
        begin
          send_word_seen();
          repeat (delay) @(posedge core_clk);
          #0.3;
          core_rst_n = 0;
          repeat (23) @(posedge core_clk);
          #0.3;
          core_rst_n = 1;
        end
      join
      repeat (40) @(posedge core_clk);
      responses.delete();
      read_check($sformatf("lane 3 CARRIER_FREQ after core reset %0d", delay), 3, 8'h02, 0, 32'h0000_0777);
      read_check($sformatf("top ID after core reset %0d", delay), TOP, 8'h00, 0, 32'h5348_4301);
    end

    $display("DONE checks %0d errors %0d", checks, errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
