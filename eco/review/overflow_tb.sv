`timescale 1ns/1ps

module overflow_tb;

`include "harness.svh"

  logic [31:0] count;
  logic [7:0] tag;
  int waited;

  task automatic show(string name);
    logic [31:0] value;
    read_value(0, 8'h01, value);
    $display("INFO %0t %s: lane 0 STATUS %h", $time, name, value);
    read_value(TOP, 8'h01, value);
    $display("INFO %0t %s: top STATUS %h", $time, name, value);
    read_value(TOP, 8'h08, value);
    $display("INFO %0t %s: FILL0 %0d", $time, name, value);
  endtask

  initial begin
    axis_tready = 0;
    repeat (30) @(posedge core_clk);
    lane_rst_n = 4'hF;
    #0.5;
    core_rst_n = 1;
    repeat (100) @(posedge core_clk);

    for (int n = 0; n < 2; n++) begin
      write_check($sformatf("lane %0d CODE_PHASE", n), n[3:0], 8'h07, 32'h0001_0000, 0);
      read_value(n[3:0], 8'h0E, count);
      write_check($sformatf("lane %0d TAG_REF", n), n[3:0], 8'h08,
                  {((count[23:0] + 24'd300) & 24'hFFF000) + 24'h1000, 8'h10}, 0);
    end
    repeat (9000) @(posedge core_clk);
    read_value(0, 8'h01, data);
    tag = data[15:8];
    write_check("START lanes 0 and 1", TOP, 8'h04, {16'h0, tag + 8'd4, 8'h03}, 0);

    // stall until the lane buffers overflow
    waited = 0;
    do begin
      repeat (2000) @(posedge core_clk);
      read_value(0, 8'h01, data);
      waited++;
    end while (!data[6] && waited < 200);
    show("first overflow");
    check("overflow set", {31'h0, data[6]}, 1);
    read_check("FILL0 at overflow", TOP, 8'h08, 0, 32'd1024);
    write_check("lane 0 STATUS write 0 to overflow", 0, 8'h01, 32'hFFFF_FFBF, 0);
    read_value(0, 8'h01, data);
    check("overflow kept", {31'h0, data[6]}, 1);
    write_check("lane 0 STATUS clear overflow", 0, 8'h01, 32'h0000_0040, 0);
    read_value(0, 8'h01, data);
    check("overflow cleared", {31'h0, data[6]}, 0);
    repeat (9000) @(posedge core_clk);
    show("a slot later, still full");
    read_value(0, 8'h01, data);
    check("overflow set again by a full slot", {31'h0, data[6]}, 1);

    // release the stream
    axis_tready = 1;
    waited = 0;
    do begin
      repeat (2000) @(posedge core_clk);
      read_value(TOP, 8'h01, data);
      waited++;
    end while (data[12] && waited < 200);
    show("after release");
    read_check("EVENTS after the gaps", TOP, 8'h03, 0, 32'h0000_0084);
    $display("INFO stream words %0d", stream_words);

    $display("DONE checks %0d errors %0d", checks, errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
