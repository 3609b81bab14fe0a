deliberate test bug: the stopped synchronizers stay on the presetn reset, so stop_ack reads 0 during presetn
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -116,7 +116,7 @@
   for (genvar d = 0; d < 3; d++) begin : g_sync_stopped
     sync_2ff u_sync_stopped (
       .clk   (pclk),
-      .rst_n (stop_rst_n),
+      .rst_n (rst_n),
       .d     (stopped[d]),
       .q     (stopped_sync[d])
     );
