diff -ru a/rtl/axil_slave.sv b/rtl/axil_slave.sv
--- a/rtl/axil_slave.sv
+++ b/rtl/axil_slave.sv
@@ -3,6 +3,7 @@
 module axil_slave (
   input  logic        axil_clk,
   input  logic        axil_rst_n,
+  input  logic        axil_rst_pin_n,
   input  logic        core_rst_n,
 
   input  logic [11:0] s_axil_awaddr,
@@ -57,6 +58,7 @@
   logic [31:0] rdata_q;
 
   logic        ready_rst_n;
+  logic        valid_rst_n;
   logic        outstanding;
   logic        accepted;
   logic        open_write;
@@ -127,11 +129,11 @@
   end
 
   // Run one transaction at a time
+  // RESPOND also ends with neither valid high, which a reset pulse too short for the
+  // synchronizer leaves behind, so that the slave is never stuck there.
   always_ff @(posedge axil_clk or negedge axil_rst_n) begin
     if (!axil_rst_n) begin
-      state_q  <= IDLE;
-      bvalid_q <= 1'b0;
-      rvalid_q <= 1'b0;
+      state_q <= IDLE;
     end else begin
       case (state_q)
         IDLE: begin
@@ -150,20 +152,13 @@
 
         WAIT_ACK: begin
           if (!outstanding) begin
-            state_q  <= RESPOND;
-            bvalid_q <= write_q;
-            rvalid_q <= !write_q;
+            state_q <= RESPOND;
           end
         end
 
         RESPOND: begin
-          if (bvalid_q && s_axil_bready) begin
-            state_q  <= IDLE;
-            bvalid_q <= 1'b0;
-          end
-          if (rvalid_q && s_axil_rready) begin
-            state_q  <= IDLE;
-            rvalid_q <= 1'b0;
+          if ((bvalid_q && s_axil_bready) || (rvalid_q && s_axil_rready) || !(bvalid_q || rvalid_q)) begin
+            state_q <= IDLE;
           end
         end
 
@@ -174,6 +169,29 @@
     end
   end
 
+  // Clear the response valids as the pin falls
+  // The AXI4-Lite protocol wants both low during reset. They are released with
+  // the synchronized reset, and nothing else in the slave clears early.
+  assign valid_rst_n = axil_rst_n && axil_rst_pin_n;
+
+  always_ff @(posedge axil_clk or negedge valid_rst_n) begin
+    if (!valid_rst_n) begin
+      bvalid_q <= 1'b0;
+      rvalid_q <= 1'b0;
+    end else begin
+      if ((state_q == WAIT_ACK) && !outstanding) begin
+        bvalid_q <= write_q;
+        rvalid_q <= !write_q;
+      end
+      if ((state_q == RESPOND) && bvalid_q && s_axil_bready) begin
+        bvalid_q <= 1'b0;
+      end
+      if ((state_q == RESPOND) && rvalid_q && s_axil_rready) begin
+        rvalid_q <= 1'b0;
+      end
+    end
+  end
+
   // Send the request to the core
   // Only the core reset clears the toggle, so that a reset of this side alone can never replay a request.
   always_ff @(posedge axil_clk or negedge core_rst_n) begin
diff -ru a/rtl/axis_ingest.sv b/rtl/axis_ingest.sv
--- a/rtl/axis_ingest.sv
+++ b/rtl/axis_ingest.sv
@@ -65,6 +65,8 @@
   logic                 head_clk;
   logic                 tail_clk;
 
+  logic                 enable_q;
+
   logic [3:0]           unused_tdata;
 
   assign unused_tdata = s_axis_tdata[15:12];
@@ -211,7 +213,18 @@
 
   assign ingest_active = scan_open || pin_valid || skid_count != 2'd0;
 
+  // Keep the enable of the previous edge
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_q <= 1'b0;
+    end else begin
+      enable_q <= cfg_enable;
+    end
+  end
+
   // Report a beat held back while enabled
-  assign err_held = cfg_enable && s_axis_tvalid && !s_axis_tready;
+  // The ready rises one edge after the enable, so a beat waiting at the enabling
+  // edge is not held back.
+  assign err_held = cfg_enable && enable_q && s_axis_tvalid && !s_axis_tready;
 
 endmodule
diff -ru a/rtl/saft.sv b/rtl/saft.sv
--- a/rtl/saft.sv
+++ b/rtl/saft.sv
@@ -413,6 +413,7 @@
   axil_slave u_axil (
     .axil_clk       (axil_clk),
     .axil_rst_n     (axil_sync_rst_n),
+    .axil_rst_pin_n (axil_rst_n),
     .core_rst_n     (core_rst_n),
     .s_axil_awaddr  (s_axil_awaddr),
     .s_axil_awvalid (s_axil_awvalid),
diff -ru a/rtl/saft_pkg.sv b/rtl/saft_pkg.sv
--- a/rtl/saft_pkg.sv
+++ b/rtl/saft_pkg.sv
@@ -2,7 +2,7 @@
 
 package saft_pkg;
 
-  localparam logic [31:0] ID_VALUE = 32'h5AF7_0102;
+  localparam logic [31:0] ID_VALUE = 32'h5AF7_0103;
 
   localparam logic [11:0] ADDR_ID              = 12'h000;
   localparam logic [11:0] ADDR_CTRL            = 12'h004;
