diff --git a/model/gen_cases.py b/model/gen_cases.py
index cde60ec..b4db147 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -590,8 +590,10 @@ def run_reset_core():
     membership += [(lane, (restart, 0), (restart + 1, 0)) for lane in taken]
     membership.append((3, (join, 0), None))
 
-    # lane 3's first run ends at its loss of lock, its second one tracks noise
-    weak_config = LaneConfig(CARRIER_WORDS[3], **dict(LANE_CONFIG, lock_threshold=1))
+    # lane 3's first run ends at its loss of lock, its second one tracks noise;
+    # lock_mode 1 leaves only the threshold test, which noise meets at 1, since
+    # the coherence test would end the second run as well
+    weak_config = LaneConfig(CARRIER_WORDS[3], **dict(LANE_CONFIG, lock_threshold=1, lock_mode=1))
 
     def rerun_lane3(case):
         slot_line = lambda slot: case.slot_line(3, slot)
diff --git a/model/shc_model.py b/model/shc_model.py
index bed8e9c..95c7f69 100644
--- a/model/shc_model.py
+++ b/model/shc_model.py
@@ -5,6 +5,14 @@ import numpy as np
 SLOT_CHIPS = 2048
 SLOT_SAMPLES = 4096
 MISS_LIMIT = 16
+# coherence test of the lock detector: pairs of successive pilot symbols in
+# windows of COHERENCE_WINDOW pairs; a window is weak when
+# COHERENCE_DEN * sum(mag(prev + p)) < COHERENCE_NUM * sum(mag(prev) + mag(p)),
+# and the lane loses lock at the end of COHERENCE_WEAK weak windows in a row
+COHERENCE_WINDOW = 16
+COHERENCE_NUM = 7
+COHERENCE_DEN = 8
+COHERENCE_WEAK = 3
 HISTORY_LENGTH = 128
 
 
@@ -140,8 +148,10 @@ class Order:
 # lane
 
 class LaneConfig:
-    def __init__(self, carrier_freq, code_shift, freq_shift, sym_shift, lock_threshold, steer_base):
+    def __init__(self, carrier_freq, code_shift, freq_shift, sym_shift, lock_threshold, steer_base,
+                 lock_mode=0):
         self.carrier_freq = carrier_freq
+        self.lock_mode = lock_mode
         self.code_shift = code_shift
         self.freq_shift = freq_shift
         self.sym_shift = sym_shift
@@ -150,7 +160,7 @@ class LaneConfig:
 
     def loop_word(self):
         return (self.code_shift | self.freq_shift << 5 | self.sym_shift << 12
-                | self.lock_threshold << 16)
+                | self.lock_threshold << 16 | self.lock_mode << 29)
 
 
 class LaneResult:
@@ -206,6 +216,10 @@ def run_lane(samples_i, samples_q, slot_line, start_slot, order_at, config, end_
     freq_acc = 0
     previous = None
     misses = 0
+    pairs = 0
+    pair_sum = 0
+    single_sum = 0
+    weak_windows = 0
     slot = start_slot
     while True:
         first = slot_line(slot)
@@ -237,6 +251,18 @@ def run_lane(samples_i, samples_q, slot_line, start_slot, order_at, config, end_
             early_mag = abs(int(early_sum_i[symbol])) + abs(int(early_sum_q[symbol]))
             late_mag = abs(int(late_sum_i[symbol])) + abs(int(late_sum_q[symbol]))
             code_acc = int(wrap(code_acc + early_mag - late_mag, 32))
+            coherence_lost = False
+            if previous is not None:
+                pair_sum += abs(previous[0] + p_i) + abs(previous[1] + p_q)
+                single_sum += abs(previous[0]) + abs(previous[1]) + abs(p_i) + abs(p_q)
+                pairs += 1
+                if pairs == COHERENCE_WINDOW:
+                    weak = COHERENCE_DEN * pair_sum < COHERENCE_NUM * single_sum
+                    weak_windows = weak_windows + 1 if weak else 0
+                    coherence_lost = config.lock_mode == 0 and weak_windows >= COHERENCE_WEAK
+                    pairs = 0
+                    pair_sum = 0
+                    single_sum = 0
             if previous is not None:
                 d_freq = previous[0] * p_q - previous[1] * p_i
                 freq_acc = int(wrap(freq_acc + d_freq, 32))
@@ -252,7 +278,7 @@ def run_lane(samples_i, samples_q, slot_line, start_slot, order_at, config, end_
                 misses += 1
             else:
                 misses = 0
-            if misses >= MISS_LIMIT:
+            if misses >= MISS_LIMIT or coherence_lost:
                 lost_at_chip = last_chip
                 result.lock_lost = (slot, last_chip, line)
                 break
