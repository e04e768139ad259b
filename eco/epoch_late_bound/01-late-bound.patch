--- a/rtl/top/epoch_monitor.sv
+++ b/rtl/top/epoch_monitor.sv
@@ -19,7 +19,7 @@
 );
 
     localparam logic [16:0] EARLY_LIMIT = 17'd32768;
-    localparam logic [16:0] LATE_LIMIT  = 17'd128500;
+    localparam logic [16:0] LATE_LIMIT  = 17'd128775;
 
     // ------------------------------------------------------------------------
     // Epoch spacing
