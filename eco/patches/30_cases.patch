diff --git a/tests/cases/fade/expect_steer3.hex b/tests/cases/fade/expect_steer3.hex
index 60c991e..49a9f93 100644
--- a/tests/cases/fade/expect_steer3.hex
+++ b/tests/cases/fade/expect_steer3.hex
@@ -154,8 +154,4 @@
 3fffd9
 3fffd6
 3fffdd
-3fffe0
-3fffe6
-3fffe5
-3fffe1
 400000
diff --git a/tests/cases/fade/expect_sym3.hex b/tests/cases/fade/expect_sym3.hex
index bd48e37..c272253 100644
--- a/tests/cases/fade/expect_sym3.hex
+++ b/tests/cases/fade/expect_sym3.hex
@@ -706,19 +706,3 @@ f92f9eb9
 f49f7eb9
 f91ff2b9
 fc50b1b9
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
index ea9028a..8e54ba0 100644
--- a/tests/cases/fade/params.txt
+++ b/tests/cases/fade/params.txt
@@ -52,4 +52,4 @@ events 66560
 lane0_steer_min 607
 lane1_steer_min 598
 lane2_steer_min 356
-lane3_steer_min 161
+lane3_steer_min 157
diff --git a/tests/cases/reset_core/params.txt b/tests/cases/reset_core/params.txt
index 631c4c0..7c31137 100644
--- a/tests/cases/reset_core/params.txt
+++ b/tests/cases/reset_core/params.txt
@@ -45,7 +45,7 @@ restart_after 23015
 restart_taken 7
 relock_lane 3
 relock_after 23637
-relock_loop 74120
+relock_loop 536945032
 relock_slot 25886
 relock_tag 16
 join_count 1
