--- a/rtl/top/epoch_monitor.sv
+++ b/rtl/top/epoch_monitor.sv
@@ -19,7 +19,7 @@
 );
 
     localparam logic [16:0] EARLY_LIMIT = 17'd32768;
-    localparam logic [16:0] LATE_LIMIT  = 17'd128500;
+    localparam logic [16:0] LATE_LIMIT  = 17'd128775;
 
     // ------------------------------------------------------------------------
     // Epoch spacing
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -219,10 +219,10 @@
 
 ``trk_epoch`` is registered at the port. The epoch monitor counts clk cycles
 between epochs. An epoch less than 32,768 cycles after the previous one is
-dropped and sets ERROR.EPOCH_EARLY. An epoch up to 128,500 cycles after the
-previous one is on time. When more than 128,500 cycles pass without an epoch,
-ERROR.EPOCH_LATE is set and TIME_VALID is cleared. Every forwarded epoch moves
-the millisecond count on by one, modulo 2,000.
+dropped and sets ERROR.EPOCH_EARLY. An epoch up to 128,775 cycles (1 ms and
+10 us) after the previous one is on time. When more than 128,775 cycles pass
+without an epoch, ERROR.EPOCH_LATE is set and TIME_VALID is cleared. Every
+forwarded epoch moves the millisecond count on by one, modulo 2,000.
 
 A write to TIME sets TIME_PENDING. A value of 2,000 or more is reduced by
 2,000. At the next forwarded epoch the written
