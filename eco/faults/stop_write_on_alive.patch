deliberate test bug: the STOP_REQ write enable takes alive again, which presetn clears at once
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -373,7 +373,7 @@
   end
 
   assign stop_write = psel && penable && pwrite && mapped && word_addr == ADDR_STOP_REQ &&
-                      stop_writable;
+                      alive;
 
   // The stop state is on stop_rst_n, which presetn alone does not assert, so a
   // stopped domain stays stopped through it
