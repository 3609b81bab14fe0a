deliberate test bug: the request pins and hold-off counts stay on the presetn reset while STOP_REQ is kept
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -376,8 +376,8 @@
   // The hold-off also runs out of reset, while the stopped synchronizers
   // still show their reset value.
   for (genvar d = 0; d < 3; d++) begin : g_stop
-    always_ff @(posedge pclk or negedge stop_rst_n) begin
-      if (!stop_rst_n) begin
+    always_ff @(posedge pclk or negedge rst_n) begin
+      if (!rst_n) begin
         stop_req[d]     <= 1'b0;
         stop_holdoff[d] <= STOP_HOLDOFF;
       end else if (stop_req[d] && !stop_register[d]) begin
