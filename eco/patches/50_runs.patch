diff --git a/design.json b/design.json
index ac068c7..d9df315 100644
--- a/design.json
+++ b/design.json
@@ -60,7 +60,7 @@
       "+test=backpressure",
       "+test=reconfig",
       "+test=join",
-      "+test=fade",
+      "+test=lock_loss",
       "+test=steer_loop"
     ]
   },
diff --git a/designs/shc_lane.json b/designs/shc_lane.json
index 698990c..f7f1d4e 100644
--- a/designs/shc_lane.json
+++ b/designs/shc_lane.json
@@ -58,7 +58,7 @@
       "+test=backpressure",
       "+test=reconfig",
       "+test=join",
-      "+test=fade",
+      "+test=lock_loss",
       "+test=steer_loop"
     ]
   },
