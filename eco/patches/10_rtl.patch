diff --git a/rtl/lane/lane_cfg.sv b/rtl/lane/lane_cfg.sv
index 410b5dd..8947535 100644
--- a/rtl/lane/lane_cfg.sv
+++ b/rtl/lane/lane_cfg.sv
@@ -56,7 +56,7 @@ module lane_cfg (
     localparam logic [7:0] AddrSampleCount     = 8'h0E;
     localparam logic [7:0] AddrSteer           = 8'h0F;
 
-    localparam logic [31:0] LaneId        = 32'h4C41_4E01;
+    localparam logic [31:0] LaneId        = 32'h4C41_4E31;
     localparam logic [7:0]  StatusDone    = 8'd0;
     localparam logic [7:0]  StatusRefused = 8'd3;
 
diff --git a/rtl/top/cmd_parser.sv b/rtl/top/cmd_parser.sv
index b62ca9f..6ab5362 100644
--- a/rtl/top/cmd_parser.sv
+++ b/rtl/top/cmd_parser.sv
@@ -181,7 +181,7 @@ module cmd_parser (
         top_read = 32'd0;
         top_read_legal = 1'b1;
         case (address)
-            8'h00: top_read = 32'h5348_4301;
+            8'h00: top_read = 32'h5348_4331;
             8'h01: top_read = {19'd0, combining, held, joining, active};
             8'h02: top_read = {8'd0, cp_tag, 7'd0, cp_index};
             8'h03: top_read = {12'd0, events};
