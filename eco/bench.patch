diff --git a/tb/heze_demod_tb.sv b/tb/heze_demod_tb.sv
index 4c3073e..1b7c7c5 100644
--- a/tb/heze_demod_tb.sv
+++ b/tb/heze_demod_tb.sv
@@ -383,12 +383,13 @@ module heze_demod_tb;
   // Register checks
   // ==========================================================================
 
-  task automatic check_register_defaults();
+  // presetn keeps STOP_REQ, so a stop in force is expected there
+  task automatic check_register_defaults(input logic [31:0] stop_request = 32'h0);
     apb_expect(REG_ID, ID_VALUE);
     for (int k = 0; k < CONFIG_COUNT; k++) begin
       apb_expect(CONFIG_ADDR[k], CONFIG_RESET[k]);
     end
-    apb_expect(REG_STOP_REQ, 32'h0);
+    apb_expect(REG_STOP_REQ, stop_request);
   endtask
 
   task automatic check_status_cleared();
@@ -401,7 +402,7 @@ module heze_demod_tb;
 
   // presetn at its minimum length, then a write whose setup phase falls on the
   // first edge that takes one, or on the edge before it, which must be refused
-  task automatic pulse_presetn(input bit too_early);
+  task automatic pulse_presetn(input bit too_early, input logic [31:0] stop_request = 32'h0);
     @(posedge pclk);
     #(1.3);
     presetn = 1'b0;
@@ -417,7 +418,7 @@ module heze_demod_tb;
     end
     apb_expect(REG_SCRAMBLE, too_early ? 32'h0 : 32'h0000_0155);
     apb_write(REG_SCRAMBLE, 32'h0);
-    check_register_defaults();
+    check_register_defaults(stop_request);
     check_status_cleared();
   endtask
 
@@ -1435,11 +1436,14 @@ module heze_demod_tb;
     wait_stop_ack(2, 1'b0, cycles);
     wait_frames(2, 400.0, "frames after adc and dec stopped together");
 
-    // presetn during a dec stop clears the request, so dec restarts
+    // presetn during a dec stop keeps the request, so dec stays stopped
+    // until its bit is written 0
     sb_event(1'b1);
     stop_domain(2, cycles);
-    pulse_presetn(1'b0);
-    wait_stop_ack(2, 1'b0, cycles);
+    pulse_presetn(1'b0, 32'h4);
+    repeat (40) @(posedge pclk);
+    if (stop_ack !== 3'b100) fail($sformatf("stop_ack %b after presetn in a dec stop, expected 100", stop_ack));
+    restart_domain(2);
     write_case_config();
     wait_frames(2, 400.0, "frames after presetn in a dec stop");
 
