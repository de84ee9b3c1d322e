`timescale 1ns/1ps

module reg_tb;

`include "harness.svh"

  initial begin
    // command offered during core reset
    #1;
    cmd_data = {RD, TOP, 8'h00, 8'h01, 8'h00};
    cmd_valid = 1;
    repeat (40) @(posedge core_clk);
    lane_rst_n[2:0] = 3'b111;
    repeat (5) @(posedge core_clk);
    #0.5;
    core_rst_n = 1;

    // first cycle after core reset
    ready_cycles = 0;
    do begin
      @(posedge core_clk);
      ready_cycles++;
    end while (!cmd_ready && ready_cycles < 200);
    $display("INFO header taken %0d core cycles after core reset release", ready_cycles);
    #0.5;
    cmd_valid = 0;
    receive_word(answer);
    check("ID read in reset, header", answer, {RD, TOP, 8'h00, 8'h01, 8'h00});
    receive_word(data);
    check("ID read in reset, data", data, 32'h5348_4301);
    repeat (200) @(posedge core_clk);

    // top registers at reset
    read_check("top ID", TOP, 8'h00, 0, 32'h5348_4301, 8'hA5);
    read_check("top STATUS lane 3 held", TOP, 8'h01, 0, 32'h0000_0800);
    read_check("top POSITION", TOP, 8'h02, 0, 32'h0);
    read_check("top EVENTS", TOP, 8'h03, 0, 32'h0);
    read_check("top START read", TOP, 8'h04, 1, 32'h0);
    read_check("top STOP read", TOP, 8'h05, 1, 32'h0);
    read_check("top ORDER default", TOP, 8'h06, 0, 32'h0000_0001);
    read_check("top LOOP default", TOP, 8'h07, 0, 32'h0000_0873);
    for (int n = 0; n < 4; n++)
      read_check($sformatf("top FILL%0d", n), TOP, 8'h08 + n, 0, 32'h0);
    read_check("top SCRATCH default", TOP, 8'h0C, 0, 32'h0);
    read_check("top 0x0D unlisted", TOP, 8'h0D, 1, 32'h0);
    read_check("top 0x80 unlisted", TOP, 8'h80, 1, 32'h0);
    read_check("top 0xFF unlisted", TOP, 8'hFF, 1, 32'h0);

    // top writes
    write_check("top SCRATCH write", TOP, 8'h0C, 32'hDEAD_BEEF, 0);
    read_check("top SCRATCH readback", TOP, 8'h0C, 0, 32'hDEAD_BEEF);
    write_check("top ID write", TOP, 8'h00, 32'h1234_5678, 1);
    read_check("top ID after write", TOP, 8'h00, 0, 32'h5348_4301);
    write_check("top STATUS write", TOP, 8'h01, 32'hFFFF_FFFF, 1);
    write_check("top POSITION write", TOP, 8'h02, 32'hFFFF_FFFF, 1);
    write_check("top FILL0 write", TOP, 8'h08, 32'hFFFF_FFFF, 1);
    write_check("top FILL3 write", TOP, 8'h0B, 32'hFFFF_FFFF, 1);
    write_check("top 0x0D write", TOP, 8'h0D, 32'hFFFF_FFFF, 1);
    write_check("top EVENTS clear", TOP, 8'h03, 32'hFFFF_FFFF, 0);
    read_check("top EVENTS after clear", TOP, 8'h03, 0, 32'h0);
    write_check("top LOOP write", TOP, 8'h07, 32'h0000_0A52, 0);
    read_check("top LOOP readback", TOP, 8'h07, 0, 32'h0000_0A52);
    write_check("top LOOP restore", TOP, 8'h07, 32'h0000_0873, 0);
    write_check("top ORDER immediate", TOP, 8'h06, 32'h0100_00A3, 0);
    read_check("top ORDER readback", TOP, 8'h06, 0, 32'h0000_00A3);
    write_check("top ORDER tagged, not combining", TOP, 8'h06, 32'h0005_0001, 3);
    read_check("top ORDER after refused tagged", TOP, 8'h06, 0, 32'h0000_00A3);
    write_check("top ORDER without channel 0", TOP, 8'h06, 32'h0100_0002, 3);
    write_check("top ORDER sf_code 5 enabled", TOP, 8'h06, 32'h0100_0051, 3);
    write_check("top ORDER sf_code 7 disabled", TOP, 8'h06, 32'h0100_E001, 0);
    read_check("top ORDER after disabled sf", TOP, 8'h06, 0, 32'h0000_E001);
    write_check("top ORDER restore", TOP, 8'h06, 32'h0100_0001, 0);
    read_check("top ORDER restored", TOP, 8'h06, 0, 32'h0000_0001);
    write_check("top START empty mask", TOP, 8'h04, 32'h0000_0A00, 3);
    write_check("top START lane 0 unlocked", TOP, 8'h04, 32'h0000_0A01, 3);
    write_check("top STOP nothing active", TOP, 8'h05, 32'h0000_000F, 0);
    read_check("top EVENTS after STOP", TOP, 8'h03, 0, 32'h0);
    read_check("top STATUS after STOP", TOP, 8'h01, 0, 32'h0000_0800);

    // bad opcodes and targets
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode == 1 || opcode == 2)
        continue;
      // data word looks like a read of ID, so a header parser that skips it answers twice
      command(opcode[3:0], TOP, 8'h00, {RD, TOP, 8'h00, 8'hEE, 8'h00}, status, data);
      check($sformatf("bad opcode %0d status", opcode), status, 1);
    end
    for (int target = 4; target < 16; target++) begin
      if (target == 8)
        continue;
      command(WR, target[3:0], 8'h00, {RD, TOP, 8'h00, 8'hEE, 8'h00}, status, data);
      check($sformatf("write to bad target %0d status", target), status, 1);
      read_check($sformatf("read of bad target %0d", target), target[3:0], 8'h00, 1, 32'h0);
    end
    read_check("top ID after bad commands", TOP, 8'h00, 0, 32'h5348_4301);

    // lane 0 registers at reset
    read_check("lane ID", 0, 8'h00, 0, 32'h4C41_4E01, 8'h5A);
    read_check("lane STATUS", 0, 8'h01, 0, 32'h0);
    read_check("lane CARRIER_FREQ", 0, 8'h02, 0, 32'h0);
    read_check("lane SEARCH", 0, 8'h03, 0, 32'h0);
    read_check("lane SEARCH_THRESHOLD", 0, 8'h04, 0, 32'h0);
    read_check("lane SEARCH_RESULT", 0, 8'h05, 0, 32'h0);
    read_check("lane PEAK_ENERGY", 0, 8'h06, 0, 32'h0);
    read_check("lane CODE_PHASE", 0, 8'h07, 0, 32'h0);
    read_check("lane TAG_REF", 0, 8'h08, 0, 32'h0);
    read_check("lane ENABLE", 0, 8'h09, 0, 32'h0);
    read_check("lane ORDER", 0, 8'h0A, 0, 32'h0000_0001);
    read_check("lane CODES", 0, 8'h0B, 0, 32'h0);
    read_check("lane TRACK", 0, 8'h0C, 0, 32'h0);
    read_check("lane LOOP", 0, 8'h0D, 0, 32'h0000_4000);
    read_check("lane STEER", 0, 8'h0F, 0, 32'h0);
    read_check("lane 0x10 unlisted", 0, 8'h10, 1, 32'h0);
    read_check("lane 0xFF unlisted", 0, 8'hFF, 1, 32'h0);
    read_value(0, 8'h0E, first_count);
    read_value(0, 8'h0E, second_count);
    note("lane SAMPLE_COUNT first", first_count);
    note("lane SAMPLE_COUNT second", second_count);
    checks++;
    if (!(second_count > first_count && second_count[31:24] == 0)) begin
      $display("FAIL SAMPLE_COUNT does not advance");
      errors++;
    end

    // lane read-only and unlisted writes
    write_check("lane ID write", 0, 8'h00, 32'h0, 1);
    write_check("lane SEARCH_RESULT write", 0, 8'h05, 32'h0, 1);
    write_check("lane PEAK_ENERGY write", 0, 8'h06, 32'h0, 1);
    write_check("lane SAMPLE_COUNT write", 0, 8'h0E, 32'h0, 1);
    write_check("lane STEER write", 0, 8'h0F, 32'h0, 1);
    write_check("lane 0x10 write", 0, 8'h10, 32'h0, 1);
    read_check("lane ID after write", 0, 8'h00, 0, 32'h4C41_4E01);

    // lane writes while stopped
    write_check("lane CARRIER_FREQ write", 0, 8'h02, 32'h00AB_CDEF, 0);
    read_value(0, 8'h02, data);
    check("lane CARRIER_FREQ readback [23:0]", {8'h0, data[23:0]}, 32'h00AB_CDEF);
    note("lane CARRIER_FREQ readback full", data);
    write_check("lane SEARCH_THRESHOLD write", 0, 8'h04, 32'h0123_4567, 0);
    read_check("lane SEARCH_THRESHOLD readback", 0, 8'h04, 0, 32'h0123_4567);
    write_check("lane CODES write", 0, 8'h0B, 32'h0003_0201, 0);
    read_check("lane CODES readback", 0, 8'h0B, 0, 32'h0003_0201);
    write_check("lane TRACK write", 0, 8'h0C, 32'h0080_0000, 0);
    read_check("lane TRACK readback", 0, 8'h0C, 0, 32'h0080_0000);
    repeat (20) @(posedge core_clk);
    read_check("lane STEER after TRACK", 0, 8'h0F, 0, 32'h0080_0000);
    check("lane0_steer pin after TRACK", {8'h0, steer[0]}, 32'h0080_0000);
    write_check("lane LOOP write", 0, 8'h0D, 32'h2064_4082, 0);
    read_check("lane LOOP readback", 0, 8'h0D, 0, 32'h2064_4082);
    write_check("lane LOOP restore", 0, 8'h0D, 32'h0000_4000, 0);
    write_check("lane ORDER immediate", 0, 8'h0A, 32'h0100_00A3, 0);
    read_check("lane ORDER readback", 0, 8'h0A, 0, 32'h0000_00A3);
    write_check("lane ORDER without channel 0", 0, 8'h0A, 32'h0100_0002, 3);
    write_check("lane ORDER sf_code 5 enabled", 0, 8'h0A, 32'h0100_0051, 3);
    write_check("lane ORDER sf_code 7 disabled", 0, 8'h0A, 32'h0100_E001, 0);
    write_check("lane ORDER restore", 0, 8'h0A, 32'h0100_0001, 0);
    read_check("lane ORDER restored", 0, 8'h0A, 0, 32'h0000_0001);
    write_check("lane TAG_REF unlocked", 0, 8'h08, 32'h0000_1005, 3);
    write_check("lane ENABLE unlocked", 0, 8'h09, 32'h0000_0105, 3);
    write_check("lane STATUS clear", 0, 8'h01, 32'hFFFF_FFFF, 0);
    read_check("lane STATUS after clear", 0, 8'h01, 0, 32'h0);

    // lock without search
    write_check("lane CODE_PHASE lock", 0, 8'h07, 32'h0001_0123, 0);
    read_check("lane CODE_PHASE readback", 0, 8'h07, 0, 32'h0001_0123);
    read_check("lane STATUS locked", 0, 8'h01, 0, 32'h0123_0001);
    write_check("lane CODE_PHASE unlock", 0, 8'h07, 32'h0000_0123, 0);
    read_value(0, 8'h01, data);
    check("lane STATUS locked bit after unlock", {31'h0, data[0]}, 32'h0);

    // lane 3 held
    read_check("lane 3 ID held", 3, 8'h00, 2, 32'h0);
    write_check("lane 3 CARRIER_FREQ held", 3, 8'h02, 32'h1, 2);
    command(WR, 3, 8'h00, 0, status, data);
    note("lane 3 ID write while held, status", status);
    command(RD, 3, 8'h10, 0, status, data);
    note("lane 3 unlisted read while held, status", status);
    write_check("top START lane 3 held", TOP, 8'h04, 32'h0000_0A08, 2);

    // lane 3 release and the first access after it
    #0.3;
    lane_rst_n[3] = 1;
    command(RD, 3, 8'h00, 0, status, data);
    note("lane 3 ID read just after release, status", status);
    note("lane 3 ID read just after release, data", data);
    checks++;
    if (!((status == 2 && data == 0) || (status == 0 && data == 32'h4C41_4E01))) begin
      $display("FAIL lane 3 first access after release: status %h data %h", status, data);
      errors++;
    end
    repeat (100) @(posedge core_clk);
    read_check("lane 3 ID after release", 3, 8'h00, 0, 32'h4C41_4E01);
    read_check("top STATUS nothing held", TOP, 8'h01, 0, 32'h0);

    // lane reset cutting a transfer
    for (int delay = 1; delay <= 12; delay++) begin
      fork
        begin
          command(RD, 3, 8'h00, 0, status, data);
        end
        begin
          send_word_seen();
          repeat (delay) @(posedge core_clk);
          #0.3;
          lane_rst_n[3] = 0;
        end
      join
      $display("INFO lane 3 reset %0d core cycles after header: status %h data %h",
               delay, status, data);
      checks++;
      if (!((status == 0 && data == 32'h4C41_4E01) || ((status == 2 || status == 4) && data == 0))) begin
        $display("FAIL lane 3 read cut by reset: status %h data %h", status, data);
        errors++;
      end
      repeat (30) @(posedge core_clk);
      #0.3;
      lane_rst_n[3] = 1;
      repeat (60) @(posedge core_clk);
    end
    read_check("lane 3 ID after cut transfers", 3, 8'h00, 0, 32'h4C41_4E01);

    // response held back
    rsp_ready = 0;
    send_word({RD, TOP, 8'h00, 8'h77, 8'h00});
    ready_cycles = 0;
    repeat (40) begin
      @(posedge core_clk);
      if (cmd_ready)
        ready_cycles++;
    end
    checks++;
    if (ready_cycles != 0) begin
      $display("FAIL cmd_ready high in %0d cycles while a response is pending", ready_cycles);
      errors++;
    end
    else
      $display("PASS cmd_ready low while a response is pending");
    header = rsp_data;
    repeat (10) begin
      @(posedge core_clk);
      if (!rsp_valid || rsp_data !== header) begin
        $display("FAIL rsp_valid or word changed while rsp_ready low");
        errors++;
      end
    end
    rsp_ready = 1;
    receive_word(answer);
    check("held response header", answer, {RD, TOP, 8'h00, 8'h77, 8'h00});
    receive_word(data);
    check("held response data", data, 32'h5348_4301);

    // core reset alone
    write_check("top SCRATCH before core reset", TOP, 8'h0C, 32'h5555_AAAA, 0);
    write_check("lane 0 CARRIER_FREQ before core reset", 0, 8'h02, 32'h0012_3456, 0);
    @(posedge core_clk);
    #0.5;
    core_rst_n = 0;
    repeat (23) @(posedge core_clk);
    #0.5;
    core_rst_n = 1;
    repeat (5) @(posedge core_clk);
    read_check("top SCRATCH after core reset", TOP, 8'h0C, 0, 32'h0);
    read_check("top LOOP after core reset", TOP, 8'h07, 0, 32'h0000_0873);
    read_check("top ORDER after core reset", TOP, 8'h06, 0, 32'h0000_0001);
    read_check("top STATUS after core reset", TOP, 8'h01, 0, 32'h0);
    read_value(0, 8'h02, data);
    check("lane 0 CARRIER_FREQ kept through core reset", {8'h0, data[23:0]}, 32'h0012_3456);

    $display("DONE checks %0d errors %0d", checks, errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
