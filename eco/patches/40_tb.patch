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
 
