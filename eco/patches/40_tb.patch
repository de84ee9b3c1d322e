diff --git a/tb/README.rst b/tb/README.rst
index d0f7b87..bea4932 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -117,6 +117,50 @@ end of its 20 slots, that overflowed, or whose front end took a steering
 word with an unknown bit. The stream is compared in tags and
 lengths only, and no steering file exists.
 
+Lanes off the code
+------------------
+
+In ``slip_sf16``, ``slip_sf256``, ``slip_clean``, ``slip_order`` and ``side_peak`` one lane tracks off the
+code and must lose lock within 192 pilots of its first pilot off the code.
+The bench reads that lane's ``STATUS`` from one pilot before the end of that
+pilot, with 16 core cycles between reads, until the lane reads unlocked. It
+prints the lines between which the lane lost lock and fails when a read sent
+at or after the bound line still shows the lane locked, or when the lane is
+unlocked before its first pilot off the code has ended. The bound line is
+the end of the 192nd pilot from the first one off the code, counting that
+one, plus 32 lines for the decision to reach ``STATUS``; where the case
+gives ``loss0_bound_line`` (``slip_order``, whose pilots change length at
+the order change), that line plus 32. After the loss the
+lane must read unlocked, stopped and without a valid tag, the top's
+``STATUS`` must show its branch neither active nor joining within 50 reads,
+and every lane of ``keep_mask`` must read locked, started and with a valid
+tag.
+
+In the slip runs the first pilot off the code comes from the case. In
+``side_peak`` the lane is searched alone with no expected hypothesis. The
+search must end found, above the lane's threshold, and ``STATUS`` must show
+the lane locked at the window start plus the hypothesis, which must lie at
+least a chip from the lane's code phase. The bench then places the lane's
+start slot from that phase and from its ``TAG_REF``, and the first pilot of
+that slot is the first pilot off the code.
+
+Runs of several cases
+---------------------
+
+``+test=lock_loss`` runs the cases ``fade``, ``slip_sf16``, ``slip_sf256``,
+``slip_clean``, ``slip_order``, ``side_peak`` and ``window_edge`` in this order in one simulation, and each of them can still
+run alone with its own ``+test``. Before each case after the first, the bench
+asserts every reset pin, stops the lane clocks and waits for a falling core
+clock edge. It then loads the case's parameters and files into the lane
+sources and the stream monitor, clears its counters and checks, and restarts
+each lane clock from that edge with the offset and phase that it has at
+time 0. The case then runs as it does alone, with its resets held for
+400 ns with every clock running (twice the minimum of *Resets*), so its
+lines, commands and results are the same as in a run of its own. Each case
+has its own watchdog and prints its own ``run`` line. The run ends with a
+line that counts the cases that failed, and with ``BENCH PASS`` only when
+none did.
+
 Runs
 ----
 
@@ -151,7 +195,8 @@ Runs
      - Before ``own_lines``, status 2 for a read and a write to each lane
        held in reset and its held bit in ``STATUS``, the stated register
        defaults, read-back of every R/W register of both levels with
-       complementary patterns, ``STEER`` and the steering pins equal to
+       complementary patterns (``LOOP`` with ``lock_mode`` 1 in one and 0
+       in the other), ``STEER`` and the steering pins equal to
        ``TRACK`` while a lane does not track, ``SAMPLE_COUNT`` against the
        lines, and status 3 for refused values and for ``TAG_REF``,
        ``ENABLE``, ``START`` and ``ORDER`` in states that refuse them.
@@ -185,7 +230,10 @@ Runs
        lanes 0 to 2 in the middle of the restart slot leaves it joining
        alone, so the combining point moves on to its start tag. The restart
        slot may end early with ``tlast`` and must match the model up to
-       there, and lane 3's slot must match the model
+       there, and lane 3's slot must match the model. Lane 3 locks again
+       with ``lock_mode`` 1, which must read back, and must still be locked
+       200 pilots later, past the bound of the coherence test, because only
+       the threshold test acts on it
    * - ``reset_lane``
      - each lane reset alone during combining at write pointers of about
        660, 900, 1,790 and 560, its held bit in the top's ``STATUS``, a
@@ -198,7 +246,9 @@ Runs
      - Before ``own_lines``, a 200 ns power-up reset with a command waiting
        through it, then each reset alone and all resets together for 200 ns
        from a scrambled register state, with the other level's registers
-       kept. Then a lane reset, the core reset and both are asserted in
+       kept. The scrambled state sets ``lock_mode`` in every lane's ``LOOP``,
+       which must survive the core reset alone and return to 0 in a lane
+       that is reset. Then a lane reset, the core reset and both are asserted in
        every core cycle of a lane write, from its last word to one cycle
        past its response. A lane reset must end the write with status 0, 2
        or 4, and afterwards the lane register holds no phantom write and a
@@ -244,6 +294,10 @@ Runs
        first slot, so that the combining point moves on to the next start
        tag with no branch active, and combining stops after the fourth. Each
        of the four slots must stream and end with ``tlast``
+   * - ``lock_loss``
+     - the cases ``fade``, ``slip_sf16``, ``slip_sf256``, ``slip_clean``,
+       ``slip_order``, ``side_peak`` and ``window_edge`` below, one after the
+       other (*Runs of several cases*)
    * - ``fade``
      - loss of lock of the lagging branch under 1,000 symbols of delay, then
        a reset of the next lagging branch, with the ``EVENTS`` causes, the
@@ -254,9 +308,45 @@ Runs
        (*Steered front end*), 20 slots combined, residual clock error and
        code phase error within their bounds, every lane locked, no overflow
        bit, ``EVENTS`` 0
+   * - ``slip_sf16``
+     - four branches combining at four channels and SF 16, the front end of
+       lane 0, the latest branch, slipping by 6 chips in the middle of a slot; that
+       lane must lose lock within the bound (*Lanes off the code*), leave
+       with ``EVENTS`` bit 1 and no overflow, while the other lanes stay
+       locked and started, and the stream and the steering words of every
+       lane must equal the model's, with the slot of the loss loose
+   * - ``slip_sf256``
+     - the same slip on lane 1 with channel 0 alone at SF 256 and a lock threshold of
+       16, which a single channel's pilots pass off the code, so that only
+       the coherence test can end it; the bound spans 24 slots, and the
+       files run past it
+   * - ``slip_clean``
+     - the slip of ``slip_sf256`` with channel 0 alone at SF 64 and no
+       noise, the highest SNR that the coherence test sees; the lock
+       threshold of 16 is passed by the pilot off the code up to the bound
+   * - ``slip_order``
+     - the slip of ``slip_sf16`` late in the slot before an order change
+       written while the lanes combine activates (channel 0 from SF 16 to
+       SF 64), with a lock threshold of 40 that the pilot off the code passes
+       under both orders; lane 0 must lose lock within 192 pilots counted in
+       each slot's order and leave as in ``slip_sf16``, and the stream under
+       the new order must equal the model's
+   * - ``side_peak``
+     - a search of lane 0 alone over a window at least 512 chips from its
+       code phase, with a threshold that a side peak passes, then a start of
+       all four lanes; lane 0 must lose lock within the bound from the first
+       pilot of its start slot and leave as in ``slip_sf16``, the start slot
+       is loose, and the later slots hold lanes 1 to 3 as the model gives
+       them. Lane 0's steering words depend on the peak found and are not
+       compared
+   * - ``window_edge``
+     - every lane's first coherence window after its start lies a few LSB
+       above 7/8 and the next two are weak, so every lane must keep lock,
+       with the stream and the steering words equal to the model's; a sum
+       ``B`` larger by 2 in that window gives three weak windows in a row
 
 Every run but ``steer_loop`` compares the steering words of each started
-lane. Every run also reads
+lane, except lane 0 of ``side_peak``. Every run also reads
 ``EVENTS`` after its last event and stream word (and clears it with a write
 where it is not 0), and reads and prints every lane's overflow bit. It then
 goes on past the end of the lane files, where the samples are 0, until
@@ -316,10 +406,12 @@ unknown values.
 Run times
 ---------
 
-The runs were built and run by the sign-off command's bench check in the
-seventh run of *Bench, mutants and coverage on the RTL* (``signoff run
-signoff/shc.toml --only lock,design,bench,mutants,coverage``, four jobs), on
-the RTL of this revision. The simulated time is the time at the verdict.
+The runs were built and run by the sign-off command's bench check
+(``signoff run signoff/shc_lane_eco.toml --only lock,design,bench``, four
+jobs, beside a layout sign-off run of four jobs) on the RTL of this
+revision. On this machine release 1.0's runs took about twice the wall
+clock that release 1.0's own table gave. The simulated time is the time at
+the verdict, and for ``lock_loss`` the sum over its cases.
 
 .. list-table::
    :header-rows: 1
@@ -331,58 +423,59 @@ the RTL of this revision. The simulated time is the time at the verdict.
      - result
    * - ``workload``
      - 710 us
-     - 0.6 s
+     - 2.0 s
      - pass, 7.680 Msym/s
    * - ``ppm_delay``
-     - 639 us
-     - 0.6 s
-     - pass, largest fill difference 1,003 words
+     - 640 us
+     - 1.5 s
+     - pass
    * - ``acquire``
      - 893 us
-     - 0.9 s
+     - 2.0 s
      - pass
    * - ``config``
      - 435 us
-     - 0.4 s
+     - 1.1 s
      - pass
    * - ``reset_core``
      - 777 us
-     - 0.7 s
+     - 1.8 s
      - pass
    * - ``reset_lane``
      - 639 us
-     - 0.6 s
+     - 1.5 s
      - pass
    * - ``reset_min``
      - 567 us
-     - 0.5 s
+     - 1.5 s
      - pass
    * - ``backpressure``
      - 775 us
-     - 0.7 s
+     - 1.8 s
      - pass
    * - ``reconfig``
      - 666 us
-     - 0.6 s
+     - 2.1 s
      - pass
    * - ``join``
      - 1,236 us
-     - 1.1 s
+     - 3.9 s
      - pass, with the late joins
-   * - ``fade``
-     - 645 us
-     - 0.6 s
-     - pass
+   * - ``lock_loss``
+     - 6,505 us
+     - 15.4 s
+     - pass in all seven cases: ``fade`` 645 us, ``slip_sf16`` 576 us, ``slip_sf256`` 2,241 us, ``slip_clean`` 936 us, ``slip_order`` 869 us, ``side_peak`` 729 us and ``window_edge`` 509 us
    * - ``steer_loop``
      - 1,780 us
-     - 1.8 s
+     - 4.7 s
      - pass, figures in ``runs/steer_loop.rst``
 
-All twelve runs take 9.0 s of simulation together in the top's check,
-inside the bench's budget of 20 s in ``design.json`` and the 40 s that the
-bench may use. The late joins add 592 us of simulated time to ``join``,
-about 0.5 s, of which 201 us are the wait for lane 3, the lane that trails
-the combining point.
+All twelve runs take 39.2 s of simulation together in that check, under
+the 40 s that the bench may use with 0.8 s to spare, a thin margin;
+``lock_loss``, the longest run, takes 15.4 s. ``design.json`` gives the
+bench 20 s (``seconds``). The late joins add 592 us of simulated time to ``join``, of
+which 201 us are the wait for lane 3, the lane that trails the combining
+point.
 
 Start states
 ------------
@@ -399,3 +492,8 @@ random starts of seeds 1 to 3, from all ones and from all zeros, and
 four-state simulator from unknown values, with the kit's cell and SRAM
 models. ``join`` was run again from these starts once its late joins were
 added, and again once lane 3 trailed the combining point in them.
+``lock_loss``, ``config``, ``reset_min`` and ``reset_core`` were run again
+from the random starts of seeds 1 to 3, from all ones and from all zeros
+once ``lock_loss`` took its five cases and the ``lock_mode`` checks were
+added, and passed. They have not been run in the four-state simulator since
+then.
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
 
diff --git a/tb/lane_source.sv b/tb/lane_source.sv
index 6e15c7a..0704d83 100644
--- a/tb/lane_source.sv
+++ b/tb/lane_source.sv
@@ -82,10 +82,21 @@ module lane_source (
   real worst_code_error;
   real worst_settled_code_error;
 
+  // clock control, so that a run of several cases can restart every lane clock at a new origin
+  bit clock_running = 0;
+  bit clock_parked = 1;
+  real clock_origin = 0.0;
+
   initial begin
     clk = 1'b0;
     sample_i = '0;
     sample_q = '0;
+  end
+
+  // fresh state for one case, with the reset pin kept as the request holds it
+  function automatic void reload(string name);
+    run_name = name;
+    rst_n = !reset_request;
     streaming = 0;
     edges = 0;
     release_index = 0;
@@ -98,16 +109,22 @@ module lane_source (
     steer_mismatches = 0;
     steer_unknown = 0;
     steer_last = '0;
-    if (!$value$plusargs("test=%s", run_name))
-      run_name = "workload";
-    rst_n = run_name == "reset_min";
     params = new(run_name);
     params.load();
     load_files();
     period = NominalPeriod / (1.0 + real'(params.get($sformatf("lane%0d_ppm_x10", lane), 0)) * 1.0e-7);
     start_delay = 0.41 + 3.73 * real'(lane);
     setup_front_end();
-  end
+  endfunction
+
+  function automatic void start_clock(real origin);
+    clock_origin = origin;
+    clock_running = 1;
+  endfunction
+
+  function automatic void stop_clock();
+    clock_running = 0;
+  endfunction
 
   function automatic real lane_value(string name, longint fallback = 0);
     return real'(params.get($sformatf("lane%0d_%s", lane, name), fallback));
@@ -200,29 +217,36 @@ module lane_source (
   initial begin
     real next_edge;
 
-    // wait for the period, which the block above reads at time 0
-    #0.001;
-    next_edge = start_delay;
-    rise_time = start_delay;
     forever begin
-      #(next_edge - $realtime);
-      clk = ~clk;
-      if (steered) begin
-        if (clk) begin
-          period = steered_period();
-          rise_time = next_edge + period;
-        end else begin
-          if (following && $isunknown(steer)) begin
-            if (steer_unknown == 0)
-              $display("MISMATCH at %0.3f us: lane %0d steering word %06h has unknown bits", $realtime / 1000.0,
-                       lane, steer);
-            steer_unknown++;
+      wait (clock_running);
+      clock_parked = 0;
+      clk = 1'b0;
+      next_edge = clock_origin + start_delay;
+      rise_time = next_edge;
+      while (clock_running) begin
+        #(next_edge - $realtime);
+        if (!clock_running)
+          break;
+        clk = ~clk;
+        if (steered) begin
+          if (clk) begin
+            period = steered_period();
+            rise_time = next_edge + period;
+          end else begin
+            if (following && $isunknown(steer)) begin
+              if (steer_unknown == 0)
+                $display("MISMATCH at %0.3f us: lane %0d steering word %06h has unknown bits", $realtime / 1000.0,
+                         lane, steer);
+              steer_unknown++;
+            end
+            steer_line[falls % MaxLatency] = following ? steer : steer_base;
+            falls++;
           end
-          steer_line[falls % MaxLatency] = following ? steer : steer_base;
-          falls++;
         end
+        next_edge = next_edge + period / 2.0;
       end
-      next_edge = next_edge + period / 2.0;
+      clk = 1'b0;
+      clock_parked = 1;
     end
   end
   /* verilator lint_on ZERODLY */
@@ -364,7 +388,7 @@ module lane_source (
   function automatic bit near_rise(real window);
     real phase;
 
-    phase = $realtime - start_delay;
+    phase = $realtime - clock_origin - start_delay;
     phase = phase - period * $floor(phase / period);
     return phase < window || period - phase < window;
   endfunction
diff --git a/tb/shc_tb.sv b/tb/shc_tb.sv
index f3064e2..972b73e 100644
--- a/tb/shc_tb.sv
+++ b/tb/shc_tb.sv
@@ -45,6 +45,11 @@ module shc_tb;
   localparam int Partly = 1 << 5;
   localparam int NoResponse = 1 << 6;
 
+  localparam logic [31:0] LoopMask = 32'h3FFF_F3FF;
+  localparam logic [31:0] LoopDefault = 32'h0000_4000;
+  localparam logic [31:0] LockMode = 32'h2000_0000;
+  localparam int LossBoundPilots = 192;
+
   localparam real MinimumReset = 200.0;
   localparam int SlotSamples = 4096;
 
@@ -145,7 +150,12 @@ module shc_tb;
 
   // run state
   case_params params;
+  string bench_run;
   string run_name;
+  string case_names [$];
+  real case_origin = 0.0;
+  real watchdog_deadline = 0.0;
+  int failed_cases = 0;
   real core_period;
   int failures;
   int notes;
@@ -162,6 +172,7 @@ module shc_tb;
   int max_fill_spread;
   logic [31:0] search_result_seen [4];
   logic [31:0] peak_energy_seen [4];
+  logic [11:0] found_line_phase [4];
 
   // lane access by number
   function automatic int lane_edges(int lane);
@@ -319,19 +330,28 @@ module shc_tb;
   end
   /* verilator lint_on ZERODLY */
 
-  // watchdog
+  // watchdog, polled so that each case of a run has its own deadline
   initial begin
+    forever begin
+      #1000;
+      if (watchdog_deadline > 0.0 && $realtime > watchdog_deadline) begin
+        fail($sformatf("watchdog: run still busy at %0.1f us, %0d stream words seen, %0d slots of %0d matched",
+                       ($realtime - case_origin) / 1000.0, stream.words_seen, stream.slot_pointer,
+                       stream.slot_count));
+        case_result();
+        finish_run();
+      end
+    end
+  end
+
+  function automatic real watchdog_limit();
     real limit;
 
-    #1;
     limit = (real'(params.get("samples", 65536)) + 4096.0) * 16.5 + 300000.0;
     if (params.get("late_joins", 0) > 0)
       limit = limit + real'(params.get("late_joins", 0) + 12) * 4096.0 * 16.5;
-    #(limit);
-    fail($sformatf("watchdog: run still busy at %0.1f us, %0d stream words seen, %0d slots of %0d matched",
-                   $realtime / 1000.0, stream.words_seen, stream.slot_pointer, stream.slot_count));
-    finish_run();
-  end
+    return limit;
+  endfunction
 
   // command and response stream checks, from the first clock edge in reset on
   logic [31:0] response_held;
@@ -619,6 +639,8 @@ module shc_tb;
     logic [31:0] status_word;
     logic [11:0] phase;
     int polls;
+    bit side;
+    int offset;
 
     polls = 0;
     result = '0;
@@ -633,7 +655,8 @@ module shc_tb;
     end
     if (result[9] !== 1'b1)
       fail($sformatf("lane %0d search done but not found (result %08h)", lane, result));
-    if (result[7:0] !== 8'(lane_key(lane, "peak")))
+    side = !params.has($sformatf("lane%0d_peak", lane));
+    if (!side && result[7:0] !== 8'(lane_key(lane, "peak")))
       fail($sformatf("lane %0d search peak hypothesis %0d, expected %0d", lane, result[7:0], lane_key(lane, "peak")));
     read_ok(4'(lane), LanePeakEnergy, energy);
     search_result_seen[lane] = result;
@@ -642,7 +665,19 @@ module shc_tb;
       fail($sformatf("lane %0d found a peak of energy %0d, below its threshold %0d", lane, energy[27:0],
                      lane_key(lane, "thresh")));
     read_ok(4'(lane), LaneStatus, status_word);
-    phase = phase_of_line(lane, lane_key(lane, "phase"));
+
+    // a side peak may be any hypothesis of a window that holds no phase within a chip of the code's
+    if (side) begin
+      found_line_phase[lane] = 12'(lane_key(lane, "win") + int'(result[7:0]));
+      phase = phase_of_line(lane, lane_key(lane, "win")) + 12'(result[7:0]);
+      offset = int'(12'(found_line_phase[lane] - 12'(lane_key(lane, "phase"))));
+      if (offset < 2 || offset > SlotSamples - 2)
+        fail($sformatf("lane %0d side peak at hypothesis %0d lies within a chip of the code phase", lane, result[7:0]));
+      $display("lane %0d side peak %0.1f chips past the code phase", lane, real'(offset) / 2.0);
+    end else begin
+      found_line_phase[lane] = 12'(lane_key(lane, "phase"));
+      phase = phase_of_line(lane, lane_key(lane, "phase"));
+    end
     if (status_word[0] !== 1'b1 || status_word[27:16] !== phase)
       fail($sformatf("lane %0d after search: STATUS %08h, expected locked at code phase %03h", lane, status_word, phase));
     $display("lane %0d search over %0d blocks: peak %0d, found %0d, energy %0d, code phase %03h, done by line %0d",
@@ -713,21 +748,24 @@ module shc_tb;
     return params.has($sformatf("lane%0d_lock_line", lane));
   endfunction
 
+  function automatic bit lane_searches(int lane);
+    return key("search") != 0 || params.has($sformatf("lane%0d_win", lane));
+  endfunction
+
   task automatic standard_setup();
     for (int lane = 0; lane < 4; lane++)
       if (lanes[lane])
         configure_lane_registers(lane);
     for (int lane = 0; lane < 4; lane++)
       if (lanes[lane] && !has_lock_line(lane)) begin
-        if (key("search") != 0)
+        if (lane_searches(lane))
           start_search(lane);
         else
           lock_by_code_phase(lane);
       end
-    if (key("search") != 0)
-      for (int lane = 0; lane < 4; lane++)
-        if (lanes[lane] && !has_lock_line(lane))
-          finish_search(lane);
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane] && !has_lock_line(lane) && lane_searches(lane))
+        finish_search(lane);
     for (int lane = 0; lane < 4; lane++)
       if (lanes[lane] && !has_lock_line(lane))
         write_tag_ref(lane, lane_key(lane, "slot0"), lane_key(lane, "tag0"));
@@ -773,6 +811,10 @@ module shc_tb;
         continue;
       if (key("steered") != 0)
         continue;
+      if (lane_key(lane, "steer_free") != 0) begin
+        $display("lane %0d steering: not compared, the lane tracks a side peak that the search chose", lane);
+        continue;
+      end
       lane_steer_result(lane, seen, expected, mismatches, has_file);
       if (!has_file) begin
         if (steer_started[lane])
@@ -837,17 +879,26 @@ module shc_tb;
     end
   endtask
 
-  // verdict
-  task automatic finish_run();
+  // verdict of one case, and of the run
+  function automatic void case_result();
     if (stream.mismatches != 0 || stream.property_errors != 0)
       failures += stream.mismatches + stream.property_errors;
     $display("run %s: %0d stream words, %0d whole slots matched, %0d failures, %0d notes, %0.1f us",
-             run_name, stream.words_seen, stream.whole_slots_matched, failures, notes, $realtime / 1000.0);
-    if (failures == 0)
+             run_name, stream.words_seen, stream.whole_slots_matched, failures, notes,
+             ($realtime - case_origin) / 1000.0);
+    if (failures != 0)
+      failed_cases++;
+    watchdog_deadline = 0.0;
+  endfunction
+
+  task automatic finish_run();
+    if (case_names.size() > 1)
+      $display("run %s: %0d cases, %0d failed", bench_run, case_names.size(), failed_cases);
+    if (failed_cases == 0)
       $display("BENCH PASS");
     else begin
       $display("BENCH FAIL");
-      $error("run %s failed with %0d mismatches", run_name, failures);
+      $error("run %s failed in %0d cases", bench_run, failed_cases);
     end
     $finish;
   endtask
@@ -856,6 +907,31 @@ module shc_tb;
     scan_en = 1'b0;
     test_mode = 1'b0;
     scan_in = 4'h0;
+  end
+
+  // every case starts from a full reset, with fresh lane sources, stream monitor and counters
+  task automatic begin_case(string name, bit first);
+    run_name = name;
+    if (!first) begin
+      wait_pulse_done();
+      core_rst_n = 1'b0;
+      lane_reset_request = 4'hF;
+      source0.stop_clock();
+      source1.stop_clock();
+      source2.stop_clock();
+      source3.stop_clock();
+      while (!(source0.clock_parked && source1.clock_parked && source2.clock_parked && source3.clock_parked))
+        @(negedge core_clk);
+
+      // the core clock falls here as at time 0, so that the lane clocks keep their phase to it
+      @(negedge core_clk);
+    end else begin
+      // reset_min starts with the resets released and clocks running, from whatever state the design holds
+      core_rst_n = run_name != "reset_min" ? 1'b0 : 1'b1;
+      lane_reset_request = run_name != "reset_min" ? 4'hF : 4'h0;
+    end
+    case_origin = $realtime;
+
     cmd_data = '0;
     cmd_valid = 1'b0;
     rsp_ready = 1'b1;
@@ -867,23 +943,35 @@ module shc_tb;
     random_response_ready = 0;
     response_stalled = 0;
     response_held = '0;
+    reset_acted = 0;
     steer_started = '0;
     lane_was_reset = '0;
     max_fill_spread = 0;
-    if (!$value$plusargs("test=%s", run_name))
-      run_name = "workload";
-
-    // reset_min starts with the resets released and clocks running, from whatever state the design holds
-    core_rst_n = run_name != "reset_min" ? 1'b0 : 1'b1;
-    lane_reset_request = run_name != "reset_min" ? 4'hF : 4'h0;
+    schedule.delete();
+    for (int lane = 0; lane < 4; lane++) begin
+      search_result_seen[lane] = '0;
+      peak_energy_seen[lane] = '0;
+      found_line_phase[lane] = '0;
+    end
     random_state = 32'h1234_5678 ^ 32'(run_name.len());
     params = new(run_name);
     params.load();
-  end
+    source0.reload(run_name);
+    source1.reload(run_name);
+    source2.reload(run_name);
+    source3.reload(run_name);
+    stream.reload(run_name);
+    source0.start_clock(case_origin);
+    source1.start_clock(case_origin);
+    source2.start_clock(case_origin);
+    source3.start_clock(case_origin);
+    watchdog_deadline = case_origin + 1.0 + watchdog_limit();
+  endtask
 
   // events after the start, in line order
   typedef enum int {EventJoin, EventLock, EventRelock, EventStop, EventEnable, EventChange, EventProbe,
-                    EventRaise, EventLaneReset, EventCoreReset, EventRestart, EventReadyRelease} event_kind;
+                    EventRaise, EventLaneReset, EventCoreReset, EventRestart, EventReadyRelease,
+                    EventLockLoss, EventHold} event_kind;
 
   typedef struct {
     int line;
@@ -913,6 +1001,8 @@ module shc_tb;
         add_event(lane_key(lane, "lock_line"), EventLock, lane);
     if (params.has("relock_after"))
       add_event(key("relock_after"), EventRelock, key("relock_lane"));
+    if (params.has("relock_after") && (key("relock_loop") & LockMode) != 0)
+      add_event(key("relock_after") + (LossBoundPilots + 8) * pilot_lines(), EventHold, key("relock_lane"));
     for (int number = 0; number < key("stop_count"); number++)
       add_event(key($sformatf("stop%0d_after", number)), EventStop, number);
     for (int number = 0; number < key("enable_count"); number++)
@@ -931,6 +1021,8 @@ module shc_tb;
       add_event(key("restart_after"), EventRestart, 0);
     if (params.has("tready_release_line"))
       add_event(key("tready_release_line"), EventReadyRelease, 0);
+    for (int number = 0; number < key("loss_count"); number++)
+      add_event(key($sformatf("loss%0d_after", number)), EventLockLoss, number);
   endfunction
 
   task automatic order_change();
@@ -1046,9 +1138,15 @@ module shc_tb;
     expect_register(TargetTop, TopStatus, 32'(1) << lane, 32'h0, "active bit of the reset lane");
   endtask
 
+  // lines of a pilot symbol of channel 0 in the start order
+  function automatic int pilot_lines();
+    return 32 << (key("order") >> 4 & 7);
+  endfunction
+
   // a lane that lost lock locks again, with its own LOOP, and takes a new tag
   task automatic relock_lane(int lane);
     write_ok(4'(lane), LaneLoop, 32'(key("relock_loop")));
+    expect_register(4'(lane), LaneLoop, LoopMask, 32'(key("relock_loop")), "LOOP of the lane that locks again");
     lock_by_code_phase(lane);
     write_tag_ref(lane, key("relock_slot"), key("relock_tag"));
   endtask
@@ -1068,6 +1166,111 @@ module shc_tb;
     end
   endtask
 
+  // last line of the first pilot of the start slot, for a lane whose slots follow its search's peak
+  function automatic int start_pilot_end(int lane);
+    int slot0;
+    int first;
+
+    slot0 = lane_key(lane, "slot0");
+    first = slot0 + ((int'(found_line_phase[lane]) - slot0) & (SlotSamples - 1));
+    first = first + SlotSamples * int'(8'(key("start_tag") - lane_key(lane, "tag0")));
+    return first + key("loss_pilot_lines") - 1;
+  endfunction
+
+  // a lane off the code loses lock within the bound, leaves the active set, and the others keep lock
+  task automatic watch_lock_loss(int number);
+    int lane;
+    int pilot_lines;
+    int first;
+    int deadline;
+    int asked;
+    int locked_until;
+    int lost;
+    int polls;
+    logic [31:0] status_word;
+    logic [31:0] data;
+
+    lane = key($sformatf("loss%0d_lane", number));
+    pilot_lines = key("loss_pilot_lines");
+    if (params.has($sformatf("loss%0d_line", number)))
+      first = key($sformatf("loss%0d_line", number));
+    else
+      first = start_pilot_end(lane);
+    // under an order change the generator counts the bound's pilots in each order's length
+    if (params.has($sformatf("loss%0d_bound_line", number)))
+      deadline = key($sformatf("loss%0d_bound_line", number)) + key("loss_margin_lines");
+    else
+      deadline = first + (key("loss_bound_pilots") - 1) * pilot_lines + key("loss_margin_lines");
+
+    // poll from one pilot before the first pilot off the code
+    wait_lane_line(lane, first - pilot_lines);
+    locked_until = -1;
+    lost = -1;
+    forever begin
+      asked = lane_edges(lane);
+      read_ok(4'(lane), LaneStatus, status_word);
+      if (status_word[0] !== 1'b1) begin
+        lost = lane_edges(lane);
+        break;
+      end
+      locked_until = asked;
+      if (asked >= deadline)
+        break;
+      wait_core_cycles(16);
+    end
+
+    if (lost < 0)
+      fail($sformatf("lane %0d still locked at line %0d, past line %0d, the bound of %0d pilots from its first pilot off the code, which ended at line %0d",
+                     lane, locked_until, deadline, key("loss_bound_pilots"), first));
+    else begin
+      $display("lane %0d lost lock between lines %0d and %0d, at most %0d %s after its first pilot off the code ended at line %0d (%s, bound line %0d)",
+               lane, locked_until, lost,
+               params.has($sformatf("loss%0d_bound_line", number)) ? lost - first : (lost - first) / pilot_lines,
+               params.has($sformatf("loss%0d_bound_line", number)) ? "lines" : "pilots", first,
+               params.has($sformatf("loss%0d_model", number))
+                 ? $sformatf("model line %0d", key($sformatf("loss%0d_model", number))) : "no model line",
+               deadline);
+      if (locked_until < 0 || lost < first)
+        fail($sformatf("lane %0d unlocked by line %0d, before its first pilot off the code ended at line %0d",
+                       lane, lost, first));
+      if (status_word[2:0] !== 3'b000)
+        fail($sformatf("lane %0d STATUS %08h after its loss of lock, expected unlocked, stopped, no tag",
+                       lane, status_word));
+
+      polls = 0;
+      data = 32'h11 << lane;
+      while ((data & (32'h11 << lane)) !== 0 && polls < 50) begin
+        read_ok(TargetTop, TopStatus, data);
+        polls++;
+        if ((data & (32'h11 << lane)) !== 0)
+          wait_core_cycles(16);
+      end
+      if ((data & (32'h11 << lane)) !== 0)
+        fail($sformatf("branch %0d still active or joining after its lane lost lock (top STATUS %08h)", lane, data));
+    end
+
+    for (int other = 0; other < 4; other++)
+      if (key("keep_mask") >> other & 1) begin
+        read_ok(4'(other), LaneStatus, data);
+        if (data[2:0] !== 3'b111)
+          fail($sformatf("lane %0d on the code: STATUS %08h at line %0d, expected locked, started, tag valid",
+                         other, data, lane_edges(other)));
+      end
+  endtask
+
+  // with lock_mode 1 only the threshold test acts, so a lane that tracks noise above its threshold
+  // keeps lock past the bound of the coherence test
+  task automatic hold_check(int lane);
+    logic [31:0] data;
+
+    read_ok(4'(lane), LaneStatus, data);
+    $display("lane %0d with lock_mode 1: STATUS %08h at line %0d, %0d pilots after it locked again", lane, data,
+             lane_edges(lane), (lane_edges(lane) - key("relock_after")) / pilot_lines());
+    if (data[0] !== 1'b1)
+      fail($sformatf("lane %0d with lock_mode 1 unlocked at line %0d, within %0d pilots of tracking noise",
+                     lane, lane_edges(lane), (lane_edges(lane) - key("relock_after")) / pilot_lines()));
+  endtask
+
   task automatic run_schedule();
     build_schedule();
     foreach (schedule[k]) begin
@@ -1125,6 +1328,14 @@ module shc_tb;
           wait_line(item.line);
           stream.release_hold();
         end
+        EventLockLoss: begin
+          wait_line(item.line);
+          watch_lock_loss(item.number);
+        end
+        EventHold: begin
+          wait_line(item.line);
+          hold_check(item.number);
+        end
         default: ;
       endcase
     end
@@ -1179,7 +1390,7 @@ module shc_tb;
       expect_register(4'(lane), LaneOrder, 32'h0000_FFFF, 32'h0001, "ORDER default");
       expect_register(4'(lane), LaneCodes, 32'h00FF_FFFF, 32'h0, "CODES default");
       expect_register(4'(lane), LaneTrack, 32'h00FF_FFFF, 32'h0, "TRACK default");
-      expect_register(4'(lane), LaneLoop, 32'h1FFF_F3FF, 32'h0000_4000, "LOOP default");
+      expect_register(4'(lane), LaneLoop, LoopMask, LoopDefault, "LOOP default");
     end
   endtask
 
@@ -1221,7 +1432,7 @@ module shc_tb;
         read_back(target, LaneTrack, patterns[p] & 32'h00FF_FFFF, 32'h00FF_FFFF, "TRACK");
         expect_register(target, LaneSteer, 32'h00FF_FFFF, patterns[p] & 32'h00FF_FFFF, "STEER of a lane not tracking");
         check_steer_pin(lane, 24'(patterns[p]), "while not tracking");
-        read_back(target, LaneLoop, patterns[p] & 32'h1FFF_F3FF, 32'h1FFF_F3FF, "LOOP");
+        read_back(target, LaneLoop, patterns[p] & LoopMask, LoopMask, "LOOP");
       end
       check_sample_count(lane);
       read_back(target, LaneSearch, 32'h0000_7ABC, 32'h0001_FFFF, "SEARCH without start");
@@ -1544,7 +1755,12 @@ module shc_tb;
         fail($sformatf("lane %0d STATUS %08h while running, expected locked, started, tag valid", lane, status_word));
       write_register(4'(lane), LaneCarrierFreq, 32'h0000_1234, Refused, status);
       write_register(4'(lane), LaneTrack, 32'h0012_3456, Refused, status);
+      // each refused LOOP write is read back on its own: the second write
+      // differs from the held value in lock_mode alone, so a field that the
+      // first write changed would be restored by it
       write_register(4'(lane), LaneLoop, 32'h0000_1234, Refused, status);
+      expect_register(4'(lane), LaneLoop, LoopMask, 32'(key("lane_loop")), "LOOP after a refused write of 0x1234");
+      write_register(4'(lane), LaneLoop, 32'(key("lane_loop")) ^ LockMode, Refused, status);
       write_register(4'(lane), LaneCodePhase, 32'h0001_0123, Refused, status);
       write_register(4'(lane), LaneSearch, 32'h0001_0000, Refused, status);
       write_register(4'(lane), LaneEnable, 32'h0000_0100 | 32'(status_word[15:8]), Refused, status);
@@ -1552,7 +1768,7 @@ module shc_tb;
       expect_register(4'(lane), LaneCarrierFreq, 32'h00FF_FFFF, 32'(lane_key(lane, "freq")) & 32'h00FF_FFFF,
                       "CARRIER_FREQ after a refused write");
       expect_register(4'(lane), LaneTrack, 32'h00FF_FFFF, 32'(key("track")), "TRACK after a refused write");
-      expect_register(4'(lane), LaneLoop, 32'h1FFF_F3FF, 32'(key("lane_loop")), "LOOP after a refused write");
+      expect_register(4'(lane), LaneLoop, LoopMask, 32'(key("lane_loop")), "LOOP after a refused write");
     end
     write_register(TargetTop, TopLoop, 32'h0000_0111, Refused, status);
     write_register(TargetTop, TopOrder, 32'h0100_0000 | 32'(key("order")), Refused, status);
@@ -1600,6 +1816,7 @@ module shc_tb;
       write_ok(4'(lane), LaneSearchThreshold, next_random() & 32'h0FFF_FFFF);
       write_ok(4'(lane), LaneCodePhase, 32'h0001_0000 | (next_random() & 32'h0FFF));
       write_ok(4'(lane), LaneTagRef, next_random() & 32'h00FF_FFFF);
+      write_ok(4'(lane), LaneLoop, LoopDefault | LockMode);
     end
   endtask
 
@@ -1621,6 +1838,7 @@ module shc_tb;
     for (int lane = 0; lane < 4; lane++) begin
       first_access_after_lane_reset(lane);
       expect_register(4'(lane), LaneTrack, 32'h00FF_FFFF, track[lane], "lane TRACK kept through a core reset");
+      expect_register(4'(lane), LaneLoop, LoopMask, LoopDefault | LockMode, "lane LOOP kept through a core reset");
       expect_register(4'(lane), LaneStatus, 32'h0000_0001, 32'h1, "lane lock kept through a core reset");
     end
 
@@ -1633,11 +1851,14 @@ module shc_tb;
       lane_reset_request[lane] = 1'b0;
       first_access_after_lane_reset(lane);
       expect_register(4'(lane), LaneTrack, 32'h00FF_FFFF, 32'h0, "TRACK after a minimum lane reset");
+      expect_register(4'(lane), LaneLoop, LoopMask, LoopDefault, "LOOP after a minimum lane reset");
       expect_register(4'(lane), LaneStatus, 32'h0000_00FF, 32'h0, "lane STATUS after a minimum lane reset");
       expect_register(TargetTop, TopScratch, 32'hFFFF_FFFF, scratch, "SCRATCH kept through a lane reset");
       for (int other = 0; other < 4; other++)
-        if (other != lane)
+        if (other != lane) begin
           expect_register(4'(other), LaneTrack, 32'h00FF_FFFF, track[other], "other lanes' TRACK through a lane reset");
+          expect_register(4'(other), LaneLoop, LoopMask, LoopDefault | LockMode, "other lanes' LOOP through a lane reset");
+        end
     end
 
     // all together
@@ -1649,6 +1870,7 @@ module shc_tb;
     for (int lane = 0; lane < 4; lane++) begin
       first_access_after_lane_reset(lane);
       expect_register(4'(lane), LaneTrack, 32'h00FF_FFFF, 32'h0, "TRACK after minimum resets together");
+      expect_register(4'(lane), LaneLoop, LoopMask, LoopDefault, "LOOP after minimum resets together");
       check_steer_pin(lane, 24'h0, "after minimum resets together");
     end
     expect_register(TargetTop, TopLoop, 32'h0000_0FFF, 32'h873, "top LOOP after minimum resets together");
@@ -1731,14 +1953,30 @@ module shc_tb;
       $display("reset checks done at line %0d of %0d", line_now(), key("own_lines"));
   endtask
 
+  // lock_loss runs the lock detector's cases one after the other, each as it runs alone
   initial begin : main
+    if (!$value$plusargs("test=%s", bench_run))
+      bench_run = "workload";
+    if (bench_run == "lock_loss")
+      case_names = '{"fade", "slip_sf16", "slip_sf256", "slip_clean", "slip_order", "side_peak", "window_edge"};
+    else
+      case_names = '{bench_run};
+    foreach (case_names[k]) begin
+      begin_case(case_names[k], k == 0);
+      #0.5;
+      run_case();
+      case_result();
+    end
+    finish_run();
+  end
+
+  task automatic run_case();
     real power_up;
     real figure;
 
-    #0.5;
     if (!params.found) begin
       fail($sformatf("%s/params.txt not found", params.folder));
-      finish_run();
+      return;
     end
     lanes = 4'(key("lanes"));
     lowest_lane = 0;
@@ -1811,6 +2049,5 @@ module shc_tb;
       late_joins();
       wait_for_silence();
     end
-    finish_run();
-  end
+  endtask
 endmodule
diff --git a/tb/stream_monitor.sv b/tb/stream_monitor.sv
index 76c2774..081ac84 100644
--- a/tb/stream_monitor.sv
+++ b/tb/stream_monitor.sv
@@ -60,8 +60,11 @@ module stream_monitor (
   bit slot_whole [MaxSlots];
   int observed_slots;
 
-  initial begin
+  initial
     tready = 1'b0;
+
+  // fresh state for one case
+  function automatic void reload(string name);
     expected_count = 0;
     has_expected = 0;
     slot_count = 0;
@@ -91,12 +94,11 @@ module stream_monitor (
     stalled = 0;
     stalled_word = '0;
     observed_slots = 0;
-    if (!$value$plusargs("test=%s", run_name))
-      run_name = "workload";
+    run_name = name;
     params = new(run_name);
     params.load();
     load_expected();
-  end
+  endfunction
 
   function automatic void load_expected();
     string file;
