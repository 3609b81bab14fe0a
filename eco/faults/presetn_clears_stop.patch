deliberate test bug: presetn resets the whole stop state again, as in release 1.2.1
--- a/rtl/heze_demod.sv
+++ b/rtl/heze_demod.sv
@@ -456,7 +456,7 @@
   apb_regs u_apb_regs (
     .pclk             (pclk),
     .rst_n            (pclk_rst_n),
-    .stop_rst_n       (stop_rst_n),
+    .stop_rst_n       (pclk_rst_n),
     .paddr            (paddr),
     .psel             (psel),
     .penable          (penable),
