diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index b70d88e..95268dd 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -4,6 +4,7 @@
 module apb_regs (
   input  logic        pclk,
   input  logic        rst_n,
+  input  logic        stop_rst_n,
   input  logic [11:0] paddr,
   input  logic        psel,
   input  logic        penable,
@@ -111,10 +112,11 @@ module apb_regs (
     .q     (dsp_in_reset_sync)
   );
 
+  // On the stop reset, so that stop_ack shows the stopped levels through presetn
   for (genvar d = 0; d < 3; d++) begin : g_sync_stopped
     sync_2ff u_sync_stopped (
       .clk   (pclk),
-      .rst_n (rst_n),
+      .rst_n (stop_rst_n),
       .d     (stopped[d]),
       .q     (stopped_sync[d])
     );
@@ -359,10 +361,26 @@ module apb_regs (
   logic [2:0] stop_register;
   logic [2:0] stop_holdoff [3];
 
-  always_ff @(posedge pclk or negedge rst_n) begin
-    if (!rst_n) begin
+  logic       stop_writable;
+  logic       stop_write;
+
+  // alive falls at once with presetn, so it must not reach the stop state.
+  // This copy sees the fall on a pclk edge and rises at the same edge as
+  // alive. It has no reset, because stop_rst_n may be released one edge
+  // after pclk_rst_n.
+  always_ff @(posedge pclk) begin
+    stop_writable <= rst_n;
+  end
+
+  assign stop_write = psel && penable && pwrite && mapped && word_addr == ADDR_STOP_REQ &&
+                      stop_writable;
+
+  // The stop state is on stop_rst_n, which presetn alone does not assert, so a
+  // stopped domain stays stopped through it
+  always_ff @(posedge pclk or negedge stop_rst_n) begin
+    if (!stop_rst_n) begin
       stop_register <= 3'd0;
-    end else if (write_access && word_addr == ADDR_STOP_REQ) begin
+    end else if (stop_write) begin
       stop_register <= pwdata[2:0];
     end
   end
@@ -371,8 +389,8 @@ module apb_regs (
   // The hold-off also runs out of reset, while the stopped synchronizers
   // still show their reset value.
   for (genvar d = 0; d < 3; d++) begin : g_stop
-    always_ff @(posedge pclk or negedge rst_n) begin
-      if (!rst_n) begin
+    always_ff @(posedge pclk or negedge stop_rst_n) begin
+      if (!stop_rst_n) begin
         stop_req[d]     <= 1'b0;
         stop_holdoff[d] <= STOP_HOLDOFF;
       end else if (stop_req[d] && !stop_register[d]) begin
diff --git a/rtl/heze_demod.sv b/rtl/heze_demod.sv
index 2d4e9b0..addab1d 100644
--- a/rtl/heze_demod.sv
+++ b/rtl/heze_demod.sv
@@ -74,6 +74,8 @@ module heze_demod #(
   logic        dec_clear;
 
   logic        pclk_rst_n;
+  logic        any_pin_released;
+  logic        stop_rst_n;
   logic [2:0]  stop_req;
 
   // Sample FIFO
@@ -180,6 +182,18 @@ module heze_demod #(
     .rst_n_out (pclk_rst_n)
   );
 
+  // The stop requests outlive presetn and are cleared only while every reset
+  // pin is low, as at power-up. Each pin enters this OR once, so it cannot
+  // fall while any pin stays high and needs no synchronizing of its own.
+  assign any_pin_released = presetn | adc_rst_n | dsp_rst_n | dec_rst_n;
+
+  reset_sync u_stop_reset (
+    .clk       (pclk),
+    .rst_n_in  (any_pin_released),
+    .test_mode (test_mode),
+    .rst_n_out (stop_rst_n)
+  );
+
   // The adc and dec domain resets have no sinks: their FIFO sides and port
   // registers are stopped through the synchronized pin instead.
   clock_control #(.PEERS(1)) u_adc_control (
@@ -442,6 +456,7 @@ module heze_demod #(
   apb_regs u_apb_regs (
     .pclk             (pclk),
     .rst_n            (pclk_rst_n),
+    .stop_rst_n       (stop_rst_n),
     .paddr            (paddr),
     .psel             (psel),
     .penable          (penable),
