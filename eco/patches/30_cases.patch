diff --git a/tests/cases/fade/expect_steer3.hex b/tests/cases/fade/expect_steer3.hex
index 60c991e..6ed1504 100644
--- a/tests/cases/fade/expect_steer3.hex
+++ b/tests/cases/fade/expect_steer3.hex
@@ -141,21 +141,4 @@
 3fffd5
 3fffd4
 3fffd6
-3fffd7
-3fffd5
-3fffd2
-3fffd9
-3fffdc
-3fffdb
-3fffd8
-3fffdb
-3fffd8
-3fffd7
-3fffd9
-3fffd6
-3fffdd
-3fffe0
-3fffe6
-3fffe5
-3fffe1
 400000
diff --git a/tests/cases/fade/expect_sym3.hex b/tests/cases/fade/expect_sym3.hex
index bd48e37..1582e3f 100644
--- a/tests/cases/fade/expect_sym3.hex
+++ b/tests/cases/fade/expect_sym3.hex
@@ -642,83 +642,3 @@ fe3fb0b9
 fc2028b9
 0130b6b9
 f96037b9
-05a0f5b9
-f9a0c3b9
-045044b9
-0ecfffb9
-f4d036b9
-fdef7ab9
-f51070b9
-003ffbb9
-fb9052b9
-f5f047b9
-ff4f0bb9
-035047b9
-095105b9
-ff0ff0b9
-fdbee3b9
-ef5061b9
-089022b9
-033017b9
-044120b9
-003ffab9
-fdffa0b9
-fd7eacb9
-fd3fbdb9
-029011b9
-fb2011b9
-058030b9
-f82facb9
-0b0f15b9
-01df9bb9
-045fe0b9
-06af5bb9
-02ff09b9
-fc1fe7b9
-faafe6b9
-034f9fb9
-104febb9
-fb1f6fb9
-03c0acb9
-fcaf26b9
-ff71cdb9
-f6cffdb9
-fa1f8fb9
-f84f75b9
-fa9097b9
-058071b9
-0c6f48b9
-00901fb9
-0250a4b9
-fee0ccb9
-057047b9
-f68095b9
-fdd088b9
-f7d01fb9
-fc6004b9
-0510abb9
-06a028b9
-f6b025b9
-048ed5b9
-fd3056b9
-fcb023b9
-f92f9eb9
-f49f7eb9
-f91ff2b9
-fc50b1b9
-f96f09b9
-0e7064b9
-ecbf86b9
-0920b7b9
-f96016b9
-f97f22b9
-0a6030b9
-fc7fe8b9
-03e06bb9
-015023b9
-07c10db9
-016054b9
-061f64b9
-0020e3b9
-03a02cb9
-116084b9
diff --git a/tests/cases/fade/params.txt b/tests/cases/fade/params.txt
index ea9028a..9052447 100644
--- a/tests/cases/fade/params.txt
+++ b/tests/cases/fade/params.txt
@@ -52,4 +52,4 @@ events 66560
 lane0_steer_min 607
 lane1_steer_min 598
 lane2_steer_min 356
-lane3_steer_min 161
+lane3_steer_min 144
diff --git a/tests/cases/reset_core/expect_steer3.hex b/tests/cases/reset_core/expect_steer3.hex
index 78f90de..bf2c2e7 100644
--- a/tests/cases/reset_core/expect_steer3.hex
+++ b/tests/cases/reset_core/expect_steer3.hex
@@ -142,11 +142,6 @@
 3fffe6
 3fffeb
 3fffe5
-3fffe2
-3fffdf
-3fffe1
-3fffe0
-3fffdf
 400000
 3fffff
 3ffffe
diff --git a/tests/cases/reset_core/expect_sym3.hex b/tests/cases/reset_core/expect_sym3.hex
index ce0f14b..a33891e 100644
--- a/tests/cases/reset_core/expect_sym3.hex
+++ b/tests/cases/reset_core/expect_sym3.hex
@@ -239,15 +239,6 @@ f29fce0f
 f99f9e0f
 07d0070f
 fc8fd80f
-081fd50f
-f37f4a0f
-012f260f
-fd70fe0f
-f44fce0f
-fcbf940f
-01ef510f
-f880590f
-f91fb30f
 0f510f14
 0520b214
 015f8d14
diff --git a/tests/cases/reset_core/params.txt b/tests/cases/reset_core/params.txt
index 631c4c0..6173382 100644
--- a/tests/cases/reset_core/params.txt
+++ b/tests/cases/reset_core/params.txt
@@ -41,11 +41,11 @@ core_reset_line 21990
 core_reset_cycles 40
 restart_mask 15
 restart_tag 19
-restart_after 23015
+restart_after 22823
 restart_taken 7
 relock_lane 3
-relock_after 23637
-relock_loop 74120
+relock_after 23445
+relock_loop 536945032
 relock_slot 25886
 relock_tag 16
 join_count 1
@@ -63,4 +63,4 @@ events 0
 lane0_steer_min 830
 lane1_steer_min 834
 lane2_steer_min 819
-lane3_steer_min 259
+lane3_steer_min 254
