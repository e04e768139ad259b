diff --git a/rtl/top/acq_top.sv b/rtl/top/acq_top.sv
index c3c0cf6..43759e2 100644
--- a/rtl/top/acq_top.sv
+++ b/rtl/top/acq_top.sv
@@ -120,6 +120,7 @@ module acq_top (
 
     logic             time_valid;
     logic             time_pending;
+    logic             epoch_forward;
     logic [10:0]      millisecond;
     logic [8:0]       job_level;
     logic [8:0]       peak_level;
@@ -141,7 +142,7 @@ module acq_top (
         .request_data     (request_data),
         .acknowledge      (acknowledge),
         .response_error   (response_error),
-        .response_data    (response_data),
+        .read_data        (response_data),
         .running          (core_running),
         .deal_enable      (deal_enable),
         .counter_clear    (counter_clear),
@@ -153,6 +154,7 @@ module acq_top (
         .job_push_data    (job_push_data),
         .time_valid       (time_valid),
         .time_pending     (time_pending),
+        .epoch_forward    (epoch_forward),
         .millisecond      (millisecond),
         .job_level        (job_level),
         .peak_level       (peak_level),
@@ -201,6 +203,7 @@ module acq_top (
         .millisecond      (millisecond),
         .time_valid       (time_valid),
         .time_pending     (time_pending),
+        .epoch_forward    (epoch_forward),
         .epoch_early      (epoch_early),
         .epoch_late       (epoch_late)
     );
diff --git a/rtl/top/epoch_monitor.sv b/rtl/top/epoch_monitor.sv
index 5ec32cf..978d5a7 100644
--- a/rtl/top/epoch_monitor.sv
+++ b/rtl/top/epoch_monitor.sv
@@ -15,6 +15,7 @@ module epoch_monitor (
     output logic [10:0] millisecond,
     output logic        time_valid,
     output logic        time_pending,
+    output logic        epoch_forward,
     output logic        epoch_early,
     output logic        epoch_late
 );
@@ -39,6 +40,10 @@ module epoch_monitor (
     assign forward = epoch_input & ~early;
     assign late    = armed & ~epoch_input & (since_epoch == LATE_LIMIT);
 
+    // The forwarded epoch in the cycle that it takes a pending time, for the
+    // register file's overwrite flag
+    assign epoch_forward = forward;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             epoch_input <= 1'b0;
diff --git a/rtl/top/register_file.sv b/rtl/top/register_file.sv
index 37dc417..8ea4bf8 100644
--- a/rtl/top/register_file.sv
+++ b/rtl/top/register_file.sv
@@ -13,7 +13,7 @@ module register_file (
     input  logic [31:0]      request_data,
     output logic             acknowledge,
     output logic             response_error,
-    output logic [31:0]      response_data,
+    output logic [31:0]      read_data,
     output logic             running,
 
     output logic             deal_enable,
@@ -27,6 +27,7 @@ module register_file (
 
     input  logic             time_valid,
     input  logic             time_pending,
+    input  logic             epoch_forward,
     input  logic [10:0]      millisecond,
     input  logic [8:0]       job_level,
     input  logic [8:0]       peak_level,
@@ -154,17 +155,24 @@ module register_file (
     // Error flags
     // ------------------------------------------------------------------------
 
-    // A new event in the cycle of a clearing write keeps its flag set
-    logic [3:0] errors;
-    logic [3:0] error_set;
-    logic [3:0] error_clear;
-
-    assign error_set   = {job_overflow, epoch_early, epoch_late, ms_invalid != 4'd0};
-    assign error_clear = (write_access && request_address == ADDRESS_ERROR) ? request_data[3:0] : 4'd0;
+    // A new event in the cycle of a clearing write keeps its flag set.
+    // TIME_OVERWRITE (bit 4) is set when a TIME write replaces a pending time
+    // that no epoch has taken: time_write is the accepted write one cycle on,
+    // as the epoch monitor sees it, and an epoch forwarded in that cycle takes
+    // the pending time first, so nothing is lost.
+    logic [4:0] errors;
+    logic [4:0] error_set;
+    logic [4:0] error_clear;
+    logic       error_any;
+
+    assign error_set   = {time_write & time_pending & ~epoch_forward,
+                          job_overflow, epoch_early, epoch_late, ms_invalid != 4'd0};
+    assign error_clear = (write_access && request_address == ADDRESS_ERROR) ? request_data[4:0] : 5'd0;
+    assign error_any   = |errors;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            errors <= 4'd0;
+            errors <= 5'd0;
         end else begin
             errors <= (errors & ~error_clear) | error_set;
         end
@@ -205,7 +213,7 @@ module register_file (
                 ADDRESS_ID:     read_value = IDENTITY;
                 ADDRESS_CTRL:   read_value = {31'd0, deal_enable};
                 ADDRESS_STATUS: read_value = status;
-                ADDRESS_ERROR:  read_value = {28'd0, errors};
+                ADDRESS_ERROR:  read_value = {28'd0, errors[3:0]};
                 ADDRESS_TIME:   read_value = {21'd0, millisecond};
                 ADDRESS_LEVELS: read_value = {7'd0, peak_level, 7'd0, job_level};
                 ADDRESS_QUANT:  read_value = {21'd0, threshold};
@@ -225,11 +233,22 @@ module register_file (
         .gated_clk   (response_clk)
     );
 
+    // ERROR[4] and STATUS[6] are held in registers of their own beside the
+    // response word and joined to it on the way out, which keeps them off the
+    // response word's read multiplexer
+    logic [31:0] response_data;
+    logic        response_overwrite;
+    logic        response_error_any;
+
     always_ff @(posedge response_clk) begin
         if (start) begin
-            response_error <= job_overflow;
-            response_data  <= read_access ? read_value : 32'd0;
+            response_error     <= job_overflow;
+            response_data      <= read_access ? read_value : 32'd0;
+            response_overwrite <= read_access & (request_address == ADDRESS_ERROR) & errors[4];
+            response_error_any <= read_access & (request_address == ADDRESS_STATUS) & error_any;
         end
     end
 
+    assign read_data = response_data | {25'd0, response_error_any, 1'b0, response_overwrite, 4'd0};
+
 endmodule
