diff --git a/model/gen_cases.py b/model/gen_cases.py
index d182117..d317123 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,8 +5,9 @@ import zlib
 
 import numpy as np
 
-from shc_model import (COHERENCE_DEN, COHERENCE_NUM, COHERENCE_WEAK, COHERENCE_WINDOW, SLOT_CHIPS, SLOT_SAMPLES,
-                       LaneConfig, LaneResult, Order, TopConfig, channel_signs, combine, run_lane, search_energies)
+from shc_model import (COHERENCE_DEN, COHERENCE_NUM, COHERENCE_WEAK, COHERENCE_WINDOW, LANE_ID, SLOT_CHIPS,
+                       SLOT_SAMPLES, TOP_ID, LaneConfig, LaneResult, Order, TopConfig, channel_signs, combine,
+                       run_lane, search_energies)
 from transmitter import SAMPLE_LIMIT, Branch, Transmitter
 
 HERE = os.path.dirname(os.path.abspath(__file__))
@@ -232,6 +233,8 @@ class Case:
         params["setup_lines"] = self.setup_lines
         params["own_lines"] = self.own_lines
         params["tready_percent"] = 100
+        params["top_id"] = TOP_ID
+        params["lane_id"] = LANE_ID
 
     def slot0_ready(self, lanes=None):
         lanes = self.lanes if lanes is None else lanes
diff --git a/model/shc_model.py b/model/shc_model.py
index b6b024d..b56df03 100644
--- a/model/shc_model.py
+++ b/model/shc_model.py
@@ -15,6 +15,18 @@ COHERENCE_DEN = 8
 COHERENCE_WEAK = 3
 HISTORY_LENGTH = 128
 
+# identification registers: the low byte holds the base-layer revision in
+# [7:4] and the metal revision in [3:0] from release 1.3 on; releases 1.0 to
+# 1.2 read 0x01, which predates these fields
+IDENTIFICATION = {
+    "1.0": (0x5348_4301, 0x4C41_4E01),
+    "1.1": (0x5348_4301, 0x4C41_4E01),
+    "1.2": (0x5348_4301, 0x4C41_4E01),
+    "1.3": (0x5348_4331, 0x4C41_4E31),
+}
+RELEASE = "1.3"
+TOP_ID, LANE_ID = IDENTIFICATION[RELEASE]
+
 
 def sat(value, bits):
     low = -(1 << (bits - 1))
diff --git a/model/test_model.py b/model/test_model.py
index 1133b2a..e9e1d7e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,8 +5,8 @@ import numpy as np
 
 import gen_tables
 from gen_cases import check_codes
-from shc_model import (CODE_I, CODE_Q, COSINE, SINE, SLOT_SAMPLES, BranchState, LaneConfig, Order,
-                       TopConfig, channel_signs, combine, run_lane)
+from shc_model import (CODE_I, CODE_Q, COSINE, IDENTIFICATION, LANE_ID, RELEASE, SINE, SLOT_SAMPLES, TOP_ID,
+                       BranchState, LaneConfig, Order, TopConfig, channel_signs, combine, run_lane)
 from steer_loop import closed_loop, loop_coefficients
 from transmitter import Branch, Transmitter
 
@@ -231,5 +231,16 @@ class SteerLoop(unittest.TestCase):
         self.assertGreater(residuals[-1], 200.0)
 
 
+class Identification(unittest.TestCase):
+    def test_release_reads_its_own_revision(self):
+        self.assertEqual((TOP_ID, LANE_ID), IDENTIFICATION[RELEASE])
+        for release, (top, lane) in IDENTIFICATION.items():
+            if release != RELEASE:
+                self.assertNotEqual(top, TOP_ID)
+                self.assertNotEqual(lane, LANE_ID)
+        self.assertEqual((TOP_ID >> 8, LANE_ID >> 8), (0x53_4843, 0x4C_414E))
+        self.assertEqual((TOP_ID & 0xFF, LANE_ID & 0xFF), (0x31, 0x31))
+
+
 if __name__ == "__main__":
     unittest.main()
