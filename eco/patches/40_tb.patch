diff --git a/tb/README.rst b/tb/README.rst
index a53f370..6766ee6 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,8 +7,10 @@ way the terminal does: the core clock at 8.695 ns, each lane clock at
 16.275 ns scaled by the run's offset in ppm and with its own phase, the scan
 clock idle with ``test_mode`` and ``scan_en`` low. The lane samples, the
 expected stream and the expected steering words come from the model's files
-in ``tests/cases/RUN/``, as *Bench cases* describes them. The bench reads
-those files and writes none. It uses no foreign calls, overrides no
+in ``tests/cases/RUN/``, as *Bench cases* describes them. Sign-off runs the
+bench from the project's root, so the patched copy of release 1.3 reads
+them from ``build/eco/src/tests/cases/RUN/``. The bench reads those files and
+writes none. It uses no foreign calls, overrides no
 parameter and observes only the ports.
 
 A run is selected with ``+test=RUN``. Every run ends with one verdict line,
@@ -59,6 +61,16 @@ arrives without a command, that a response word holds until it moves, and
 that ``cmd_ready``, ``rsp_valid`` and ``axis_tvalid`` are low while
 ``core_rst_n`` is low, from the first core clock edge in reset on.
 
+The identification registers change with each release, so their expected
+values are taken from the run's ``top_id`` and ``lane_id`` and not from the
+bench. A run whose ``params.txt`` lacks either key fails at its start,
+before any reset or command. Every read of ``ID`` or ``LANE_ID`` that answers status 0 is compared
+with them, including those in the first access after a reset. After the
+top's ``LOOP`` and ``ORDER`` of the standard sequence, the bench reads the
+top's ``ID`` and the ``LANE_ID`` of every lane in ``lanes`` in every run. A
+difference prints a ``MISMATCH`` line with the register, the value read and
+the value expected.
+
 An unknown bit in an output counts as a difference. Outputs are compared
 with ``!==`` and ``===``, and a level that must be low or high must be
 exactly 0 or 1. Out of reset, ``cmd_ready``, ``rsp_valid`` and
@@ -418,6 +430,12 @@ its pointer with the writer until the lane has written the address again
 (word 1,536), about 15,500 core cycles later. It then reads word 1,536, word
 1,100 from the other SRAM and word 1,537.
 
+``LANE_ID`` is read once after the reset and compared with ``lane_id`` in
+the ``config`` run's ``params.txt`` (every run's file holds the same value),
+which the bench opens relative to the project's root at time 0. The value
+therefore comes from the model's table, as in the top's bench. A missing
+file or key fails the run at once.
+
 The lane's sign-off configuration lists the bench as an extra bench with one
 run, ``+test=read_port``, so the lane's mutant and coverage checks run it
 beside the top's bench. The run ends at 336 us of simulated time and takes
diff --git a/tb/case_params.sv b/tb/case_params.sv
index ff671c6..8e9b441 100644
--- a/tb/case_params.sv
+++ b/tb/case_params.sv
@@ -4,7 +4,7 @@ class case_params;
   bit found;
 
   function new(string run_name);
-    folder = {"tests/cases/", run_name};
+    folder = {"build/eco/src/tests/cases/", run_name};
     found = 0;
   endfunction
 
diff --git a/tb/lane/shc_lane_tb.sv b/tb/lane/shc_lane_tb.sv
index a770cf7..3b6625d 100644
--- a/tb/lane/shc_lane_tb.sv
+++ b/tb/lane/shc_lane_tb.sv
@@ -6,6 +6,7 @@ module shc_lane_tb;
   localparam real MinimumReset = 200.0;
   localparam int SlotWords = 512;
   localparam int BufferWords = 1024;
+  localparam string ParamsFile = "build/eco/src/tests/cases/config/params.txt";
 
   // lane registers
   localparam logic [7:0] LaneId = 8'h00;
@@ -64,6 +65,7 @@ module shc_lane_tb;
   );
 
   real core_period;
+  logic [31:0] lane_id;
   int failures;
   bit ack_seen;
   logic [7:0] start_tag;
@@ -102,6 +104,29 @@ module shc_lane_tb;
     return {24'h0, 8'(start_tag + 8'(index / SlotWords))};
   endfunction
 
+  // LANE_ID of the release under test, as the model writes it for the top's bench
+  function automatic bit read_lane_id(output logic [31:0] value);
+    int fd;
+    string line;
+    string key;
+    longint number;
+
+    value = 'x;
+    fd = $fopen(ParamsFile, "r");
+    if (fd == 0)
+      return 0;
+    while ($fgets(line, fd) > 0) begin
+      key = "";
+      if ($sscanf(line, "%s %d", key, number) == 2 && key == "lane_id") begin
+        value = 32'(number);
+        $fclose(fd);
+        return 1;
+      end
+    end
+    $fclose(fd);
+    return 0;
+  endfunction
+
   // clocks
   /* verilator lint_off ZERODLY */
   initial begin
@@ -267,6 +292,10 @@ module shc_lane_tb;
     shown = 0;
     reads_checked = 0;
     hold_cycles = 0;
+    if (!read_lane_id(lane_id)) begin
+      fail($sformatf("%s gives no lane_id", ParamsFile));
+      finish_run();
+    end
 
     #(MinimumReset);
     lane_rst_n = 1'b1;
@@ -276,8 +305,8 @@ module shc_lane_tb;
 
     // four channels at SF 16, 512 words a slot, locked at code phase 0
     read_register(LaneId, data);
-    if (data !== 32'h4C41_4E01)
-      fail($sformatf("LANE_ID reads %08h", data));
+    if (data !== lane_id)
+      fail($sformatf("LANE_ID reads %08h, expected %08h", data, lane_id));
     write_ok(LaneOrder, 32'h0100_000F);
     write_ok(LaneCodePhase, 32'h0001_0000);
     read_register(LaneSampleCount, data);
diff --git a/tb/shc_tb.sv b/tb/shc_tb.sv
index d660573..62d57a1 100644
--- a/tb/shc_tb.sv
+++ b/tb/shc_tb.sv
@@ -172,6 +172,8 @@ module shc_tb;
   logic [31:0] search_result_seen [4];
   logic [31:0] peak_energy_seen [4];
   logic [11:0] found_line_phase [4];
+  logic [31:0] top_id;
+  logic [31:0] lane_id;
 
   // lane access by number
   function automatic int lane_edges(int lane);
@@ -275,6 +277,14 @@ module shc_tb;
     notes++;
   endfunction
 
+  // identification registers against the values of the release under test
+  function automatic void check_id(logic [3:0] target, logic [31:0] data, string when);
+    if (target == TargetTop && data !== top_id)
+      fail($sformatf("top ID reads %08h %s, expected %08h", data, when, top_id));
+    if (target != TargetTop && data !== lane_id)
+      fail($sformatf("lane %0d LANE_ID reads %08h %s, expected %08h", target, data, when, lane_id));
+  endfunction
+
   function automatic logic [31:0] next_random();
     random_state = random_state ^ (random_state << 13);
     random_state = random_state ^ (random_state >> 17);
@@ -599,13 +609,15 @@ module shc_tb;
     while (!lane_rst_n[lane])
       @(negedge core_clk);
     read_register(4'(lane), LaneId, data, Ok | Held, status);
-    if (status == 0 && data !== 32'h4C41_4E01)
-      fail($sformatf("lane %0d LANE_ID reads %08h in the first access after its reset", lane, data));
+    if (status == 0)
+      check_id(4'(lane), data, "in the first access after its reset");
     repeat (200) begin
       if (status == 0)
         break;
       wait_core_cycles(4);
       read_register(4'(lane), LaneId, data, Ok | Held, status);
+      if (status == 0)
+        check_id(4'(lane), data, "in the first access after its interface is no longer held");
     end
     if (status != 0)
       fail($sformatf("lane %0d still held after 200 reads following its reset", lane));
@@ -751,6 +763,20 @@ module shc_tb;
     return key("search") != 0 || params.has($sformatf("lane%0d_win", lane));
   endfunction
 
+  // identification of the release under test
+  task automatic check_identification();
+    logic [31:0] data;
+
+    $display("identification: ID %08h and LANE_ID %08h expected", top_id, lane_id);
+    read_ok(TargetTop, TopId, data);
+    check_id(TargetTop, data, "in the identification check");
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane]) begin
+        read_ok(4'(lane), LaneId, data);
+        check_id(4'(lane), data, "in the identification check");
+      end
+  endtask
+
   task automatic standard_setup();
     for (int lane = 0; lane < 4; lane++)
       if (lanes[lane])
@@ -769,6 +795,7 @@ module shc_tb;
       if (lanes[lane] && !has_lock_line(lane))
         write_tag_ref(lane, lane_key(lane, "slot0"), lane_key(lane, "tag0"));
     configure_top();
+    check_identification();
   endtask
 
   // final checks
@@ -1104,8 +1131,8 @@ module shc_tb;
     // presented during the reset, so that it is there in the first cycle after it
     #(core_period);
     read_register(TargetTop, TopId, data, Ok, status);
-    if (status == 0 && data !== 32'h5348_4301)
-      fail($sformatf("ID reads %08h in the first access after the core reset", data));
+    if (status == 0)
+      check_id(TargetTop, data, "in the first access after the core reset");
     wait_pulse_done();
     if (cycles < 23)
       note($sformatf("core reset of %0d cycles is shorter than the minimum", cycles));
@@ -1374,13 +1401,13 @@ module shc_tb;
   endtask
 
   task automatic check_defaults();
-    expect_register(TargetTop, TopId, 32'hFFFF_FFFF, 32'h5348_4301, "top ID");
+    expect_register(TargetTop, TopId, 32'hFFFF_FFFF, top_id, "top ID");
     expect_register(TargetTop, TopLoop, 32'h0000_0FFF, 32'h0000_0873, "top LOOP default");
     expect_register(TargetTop, TopScratch, 32'hFFFF_FFFF, 32'h0, "top SCRATCH default");
     expect_register(TargetTop, TopStatus, 32'hFFFF_FFFF, 32'h0, "top STATUS after reset");
     expect_register(TargetTop, TopEvents, 32'hFFFF_FFFF, 32'h0, "top EVENTS after reset");
     for (int lane = 0; lane < 4; lane++) begin
-      expect_register(4'(lane), LaneId, 32'hFFFF_FFFF, 32'h4C41_4E01, "LANE_ID");
+      expect_register(4'(lane), LaneId, 32'hFFFF_FFFF, lane_id, "LANE_ID");
       expect_register(4'(lane), LaneStatus, 32'h0000_00FF, 32'h0, "lane STATUS flags after reset");
       expect_register(4'(lane), LaneCarrierFreq, 32'h00FF_FFFF, 32'h0, "CARRIER_FREQ default");
       expect_register(4'(lane), LaneSearch, 32'h0001_FFFF, 32'h0, "SEARCH default");
@@ -1493,14 +1520,14 @@ module shc_tb;
     write_register(TargetTop, TopPosition, 32'hFFFF_FFFF, Bad, status);
     for (int fill = 0; fill < 4; fill++)
       write_register(TargetTop, TopFill0 + 8'(fill), 32'h7FF, Bad, status);
-    expect_register(TargetTop, TopId, 32'hFFFF_FFFF, 32'h5348_4301, "top ID after a write");
+    expect_register(TargetTop, TopId, 32'hFFFF_FFFF, top_id, "top ID after a write");
     for (int lane = 0; lane < 4; lane++) begin
       write_register(4'(lane), LaneId, 32'h0, Bad, status);
       write_register(4'(lane), LaneSearchResult, 32'hFFFF_FFFF, Bad, status);
       write_register(4'(lane), LanePeakEnergy, 32'hFFFF_FFFF, Bad, status);
       write_register(4'(lane), LaneSampleCount, 32'h0, Bad, status);
       write_register(4'(lane), LaneSteer, 32'h0, Bad, status);
-      expect_register(4'(lane), LaneId, 32'hFFFF_FFFF, 32'h4C41_4E01, "LANE_ID after a write");
+      expect_register(4'(lane), LaneId, 32'hFFFF_FFFF, lane_id, "LANE_ID after a write");
     end
   endtask
 
@@ -1801,8 +1828,8 @@ module shc_tb;
     start_pulse(1, 4'h0, 0.0, length);
     #(core_period);
     read_register(TargetTop, TopId, data, Ok, status);
-    if (status == 0 && data !== 32'h5348_4301)
-      fail($sformatf("ID reads %08h in the first access after the core reset", data));
+    if (status == 0)
+      check_id(TargetTop, data, "in the first access after the core reset");
     wait_pulse_done();
   endtask
 
@@ -1905,8 +1932,8 @@ module shc_tb;
     // first access, no phantom write, handshake in step
     if (kind != 0) begin
       read_register(TargetTop, TopId, data, Ok, status);
-      if (data !== 32'h5348_4301 && status == 0)
-        fail($sformatf("ID reads %08h in the first access after the core reset", data));
+      if (status == 0)
+        check_id(TargetTop, data, "in the first access after the core reset");
     end
     first_access_after_lane_reset(lane);
     read_ok(4'(lane), LaneSearchThreshold, data);
@@ -1979,6 +2006,17 @@ module shc_tb;
       fail($sformatf("%s/params.txt not found", params.folder));
       return;
     end
+
+    // a missing key fails the case, since a default would accept any release
+    if (!params.has("top_id"))
+      fail($sformatf("%s/params.txt gives no top_id", params.folder));
+    if (!params.has("lane_id"))
+      fail($sformatf("%s/params.txt gives no lane_id", params.folder));
+    if (!params.has("top_id") || !params.has("lane_id"))
+      return;
+    top_id = 32'(params.get("top_id"));
+    lane_id = 32'(params.get("lane_id"));
+
     lanes = 4'(key("lanes"));
     lowest_lane = 0;
     while (lowest_lane < 3 && !lanes[lowest_lane])
@@ -2005,7 +2043,7 @@ module shc_tb;
     power_up = (run_name == "reset_min") ? MinimumReset : 2.0 * MinimumReset;
     start_pulse(1, 4'hF, 0.0, power_up);
     #(core_period);
-    expect_register(TargetTop, TopId, 32'hFFFF_FFFF, 32'h5348_4301, "ID in the first access after power-up");
+    expect_register(TargetTop, TopId, 32'hFFFF_FFFF, top_id, "ID in the first access after power-up");
     wait_pulse_done();
     if (run_name == "reset_min") begin
       for (int lane = 0; lane < 4; lane++)
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 5a82f9a..6861172 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -92,7 +92,8 @@ Unless a run says otherwise the bench does the following, in this order.
    ``setup_lines``, which leaves 1,024 lines (about 17 us) for steps 2 to 4,
    or the search time in ``acquire`` and ``side_peak``.
 5. Write the top's ``LOOP`` (``top_loop``) and ``ORDER`` with the immediate
-   bit (``order``).
+   bit (``order``), then read the top's ``ID`` and every lane's ``LANE_ID``
+   and compare them with ``top_id`` and ``lane_id``.
 6. At line ``start_after``, send ``START`` with ``start_mask`` and
    ``start_tag``. Every lane in the mask then has a valid tag, and
    ``start_tag`` is ahead of each lane's current tag by 4 or more until at
@@ -200,6 +201,9 @@ Keys that every run has:
      - the top's ``EVENTS`` register expected at the end of the run
    * - ``laneN_steer_min``
      - steering lines that must have been matched by the end of the stream
+   * - ``top_id``, ``lane_id``
+     - the values that the top's ``ID`` and every lane's ``LANE_ID`` must
+       read in the release under test, from the model's identification table
 
 Keys of single runs:
 
