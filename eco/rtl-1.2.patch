RTL change from version 1.1 to version 1.2, written by 'git diff 09e995e -- rtl'.
The layout of version 1.1 is rebuilt from rtl/ with this patch taken back.

diff --git a/rtl/axis_ingest.sv b/rtl/axis_ingest.sv
index a8cd592..3641d6e 100644
--- a/rtl/axis_ingest.sv
+++ b/rtl/axis_ingest.sv
@@ -14,6 +14,7 @@ module axis_ingest (
   // configuration and status
   input  logic        cfg_enable,
   output logic        err_overlong,
+  output logic        err_held,
   output logic        stat_scan_pulse,
   output logic        ingest_active,
 
@@ -189,4 +190,7 @@ module axis_ingest (
 
   assign ingest_active = scan_open || pin_valid || skid_count != 2'd0;
 
+  // Report a beat held back while enabled
+  assign err_held = cfg_enable && s_axis_tvalid && !s_axis_tready;
+
 endmodule
diff --git a/rtl/csr.sv b/rtl/csr.sv
index fff0a74..bf7074c 100644
--- a/rtl/csr.sv
+++ b/rtl/csr.sv
@@ -25,6 +25,7 @@ module csr
   output logic [191:0] cfg_lane,
 
   input  logic         err_overlong,
+  input  logic         err_held,
   input  logic         err_peak,
   input  logic         err_gate,
   input  logic         t0_update,
@@ -75,7 +76,7 @@ module csr
   logic                         read_access;
   logic                         ctrl_enable_q;
   logic                         mbist_start_q;
-  logic [2:0]                   error_q;
+  logic [3:0]                   error_q;
   logic [15:0]                  time_origin_q;
   logic [15:0]                  scan_count_q;
   logic [15:0]                  column_count_q;
@@ -155,12 +156,12 @@ module csr
   // A new error in the cycle of the clearing write is kept, to avoid losing it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      error_q <= 3'd0;
+      error_q <= 4'd0;
     end else begin
       if (write_access && (req_addr == ADDR_ERROR[11:2]) && req_wstrb[0]) begin
-        error_q <= (error_q & ~req_wdata[2:0]) | {err_gate, err_peak, err_overlong};
+        error_q <= (error_q & ~req_wdata[3:0]) | {err_held, err_gate, err_peak, err_overlong};
       end else begin
-        error_q <= error_q | {err_gate, err_peak, err_overlong};
+        error_q <= error_q | {err_held, err_gate, err_peak, err_overlong};
       end
     end
   end
@@ -196,7 +197,7 @@ module csr
         ADDR_ID[11:2]:              read_value = ID_VALUE;
         ADDR_CTRL[11:2]:            read_value = {31'd0, ctrl_enable_q};
         ADDR_STATUS[11:2]:          read_value = {29'd0, front_active || back_active, mbist_done, mbist_busy};
-        ADDR_ERROR[11:2]:           read_value = {29'd0, error_q};
+        ADDR_ERROR[11:2]:           read_value = {28'd0, error_q};
         ADDR_GATE[11:2]:            read_value = config_word[0];
         ADDR_HALF_SEPARATION[11:2]: read_value = config_word[1];
         ADDR_DEPTH_STEP[11:2]:      read_value = config_word[2];
diff --git a/rtl/saft.sv b/rtl/saft.sv
index d01bfeb..19bec24 100644
--- a/rtl/saft.sv
+++ b/rtl/saft.sv
@@ -82,6 +82,7 @@ module saft #(
   logic [15:0]  cfg_line_length;
   logic [191:0] cfg_lane;
   logic         err_overlong;
+  logic         err_held;
   logic         err_peak;
   logic         err_gate;
   logic         t0_update;
@@ -187,6 +188,7 @@ module saft #(
     .s_axis_tready   (s_axis_tready),
     .cfg_enable      (cfg_enable),
     .err_overlong    (err_overlong),
+    .err_held        (err_held),
     .stat_scan_pulse (stat_scan_pulse),
     .ingest_active   (ingest_active),
     .bist_busy       (bist_busy),
@@ -456,6 +458,7 @@ module saft #(
     .cfg_line_length   (cfg_line_length),
     .cfg_lane          (cfg_lane),
     .err_overlong      (err_overlong),
+    .err_held          (err_held),
     .err_peak          (err_peak),
     .err_gate          (err_gate),
     .t0_update         (t0_update),
diff --git a/rtl/saft_pkg.sv b/rtl/saft_pkg.sv
index 77de201..6d9ab63 100644
--- a/rtl/saft_pkg.sv
+++ b/rtl/saft_pkg.sv
@@ -2,7 +2,7 @@
 
 package saft_pkg;
 
-  localparam logic [31:0] ID_VALUE = 32'h5AF7_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5AF7_0102;
 
   localparam logic [11:0] ADDR_ID              = 12'h000;
   localparam logic [11:0] ADDR_CTRL            = 12'h004;
