diff --git a/rtl/lane/lane_cfg.sv b/rtl/lane/lane_cfg.sv
index 8b9c605..410b5dd 100644
--- a/rtl/lane/lane_cfg.sv
+++ b/rtl/lane/lane_cfg.sv
@@ -22,6 +22,7 @@ module lane_cfg (
     output logic [4:0]  freq_shift,
     output logic [3:0]  sym_shift,
     output logic [12:0] lock_threshold,
+    output logic        lock_mode,
     input  logic [23:0] steer,
     input  logic        lock_lost,
     input  logic        overflow,
@@ -224,6 +225,7 @@ module lane_cfg (
             freq_shift       <= '0;
             sym_shift        <= 4'd4;
             lock_threshold   <= '0;
+            lock_mode        <= 1'b0;
             search_start     <= 1'b0;
             search_window    <= '0;
             search_blocks    <= '0;
@@ -329,6 +331,7 @@ module lane_cfg (
                         freq_shift     <= held_wdata[9:5];
                         sym_shift      <= held_wdata[15:12];
                         lock_threshold <= held_wdata[28:16];
+                        lock_mode      <= held_wdata[29];
                     end
                     default: ;
                 endcase
@@ -373,7 +376,7 @@ module lane_cfg (
             AddrOrder:           read_value = {16'd0, order};
             AddrCodes:           read_value = {8'd0, codes_written};
             AddrTrack:           read_value = {8'd0, steer_base};
-            AddrLoop:            read_value = {3'd0, lock_threshold, sym_shift, 2'd0, freq_shift, code_shift};
+            AddrLoop:            read_value = {2'd0, lock_mode, lock_threshold, sym_shift, 2'd0, freq_shift, code_shift};
             AddrSampleCount:     read_value = {8'd0, sample_count};
             AddrSteer:           read_value = {8'd0, steer};
             default:             read_value = '0;
diff --git a/rtl/lane/shc_lane.sv b/rtl/lane/shc_lane.sv
index b10309c..4fde9e2 100644
--- a/rtl/lane/shc_lane.sv
+++ b/rtl/lane/shc_lane.sv
@@ -52,6 +52,7 @@ module shc_lane #(
     logic [4:0]         freq_shift;
     logic [3:0]         sym_shift;
     logic [12:0]        lock_threshold;
+    logic               lock_mode;
     logic               lock_lost;
     logic               overflow;
 
@@ -202,6 +203,7 @@ module shc_lane #(
         .code_shift     (code_shift),
         .freq_shift     (freq_shift),
         .lock_threshold (lock_threshold),
+        .lock_mode      (lock_mode),
         .steer          (steer),
         .lock_lost      (lock_lost)
     );
@@ -269,6 +271,7 @@ module shc_lane #(
         .freq_shift       (freq_shift),
         .sym_shift        (sym_shift),
         .lock_threshold   (lock_threshold),
+        .lock_mode        (lock_mode),
         .steer            (steer),
         .lock_lost        (lock_lost),
         .overflow         (overflow),
diff --git a/rtl/lane/tracker.sv b/rtl/lane/tracker.sv
index 57927b0..bee4cd3 100644
--- a/rtl/lane/tracker.sv
+++ b/rtl/lane/tracker.sv
@@ -17,11 +17,14 @@ module tracker (
     input  logic [4:0]         code_shift,
     input  logic [4:0]         freq_shift,
     input  logic [12:0]        lock_threshold,
+    input  logic               lock_mode,
     output logic [23:0]        steer,
     output logic               lock_lost
 );
 
     localparam int MissLimit = 16;
+    // coherence test: windows of 16 pairs of successive pilot symbols
+    localparam logic [3:0] PairLast = 4'd15;
 
     // steps after the pilot's late sample
     localparam logic [4:0] StepCode = 5'd1;
@@ -90,6 +93,19 @@ module tracker (
     logic [23:0]        shifted;
     logic [23:0]        steer_partial;
     logic               tracking;
+    logic [13:0]        previous_magnitude;
+    logic signed [13:0] pair_i;
+    logic signed [13:0] pair_q;
+    logic [14:0]        pair_magnitude;
+    logic [14:0]        single_magnitude;
+    logic [18:0]        pair_total;
+    logic [18:0]        single_total;
+    logic               incoherent;
+    logic [3:0]         pair_count;
+    logic [18:0]        pair_acc;
+    logic [18:0]        single_acc;
+    logic [1:0]         weak_windows;
+    logic               window_end;
 
     assign odd = offset[0];
     assign sample_sum = 14'(rotated_i) + 14'(rotated_q);
@@ -116,6 +132,21 @@ module tracker (
                             + (prompt_q[12] ? -14'(prompt_q) : 14'(prompt_q));
     assign weak_pilot = prompt_magnitude < 14'(lock_threshold);
 
+    // coherence test: a window is weak when 8 * sum(mag(previous + p)) is
+    // below 7 * sum(mag(previous) + mag(p)) over its 16 pairs, and the lane
+    // loses lock at the end of the third weak window in a row
+    assign previous_magnitude = (previous_i[12] ? -14'(previous_i) : 14'(previous_i))
+                              + (previous_q[12] ? -14'(previous_q) : 14'(previous_q));
+    assign pair_i = 14'(previous_i) + 14'(prompt_i);
+    assign pair_q = 14'(previous_q) + 14'(prompt_q);
+    assign pair_magnitude = (pair_i[13] ? -15'(pair_i) : 15'(pair_i))
+                          + (pair_q[13] ? -15'(pair_q) : 15'(pair_q));
+    assign single_magnitude = 15'(previous_magnitude) + 15'(prompt_magnitude);
+    assign pair_total = pair_acc + 19'(pair_magnitude);
+    assign single_total = single_acc + 19'(single_magnitude);
+    assign incoherent = {pair_total, 3'd0} < {single_total, 3'd0} - 22'(single_total);
+    assign window_end = have_previous && pair_count == PairLast;
+
     // previous_i * prompt_q - previous_q * prompt_i, one multiplier bit per
     // step from the lowest; the prompt words rotate back in 13 steps
     assign crossing = pilot_step != 5'd0 && pilot_step <= StepCrossLast;
@@ -154,6 +185,10 @@ module tracker (
             misses        <= '0;
             lose          <= 1'b0;
             lock_lost     <= 1'b0;
+            pair_count    <= '0;
+            pair_acc      <= '0;
+            single_acc    <= '0;
+            weak_windows  <= '0;
             steer_partial <= '0;
             steer         <= '0;
         end else begin
@@ -167,7 +202,16 @@ module tracker (
             if (pilot_step == StepCode) begin
                 code_acc <= code_acc + 32'(early_magnitude) - 32'(magnitude(late_sum_i, late_sum_q));
                 misses   <= weak_pilot ? misses + 5'd1 : 5'd0;
-                lose     <= weak_pilot && misses == 5'(MissLimit - 1);
+                lose     <= weak_pilot && misses == 5'(MissLimit - 1)
+                         || !lock_mode && window_end && incoherent && weak_windows == 2'd2;
+                if (have_previous) begin
+                    pair_count <= pair_count + 4'd1;
+                    pair_acc   <= window_end ? 19'd0 : pair_total;
+                    single_acc <= window_end ? 19'd0 : single_total;
+                end
+                // weak windows in a row before this one, counted up to two
+                if (window_end)
+                    weak_windows <= !incoherent ? 2'd0 : weak_windows == 2'd2 ? 2'd2 : weak_windows + 2'd1;
             end
             if (pilot_step == StepFreq) begin
                 if (have_previous)
@@ -188,6 +232,10 @@ module tracker (
                     freq_acc      <= '0;
                     misses        <= '0;
                     have_previous <= 1'b0;
+                    pair_count    <= '0;
+                    pair_acc      <= '0;
+                    single_acc    <= '0;
+                    weak_windows  <= '0;
                 end
             end
             if (pilot_step == StepSteer && lose)
