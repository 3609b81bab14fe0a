diff --git a/tests/stop_restart/stop_restart_tb.sv b/tests/stop_restart/stop_restart_tb.sv
index 3105ede..25b3ff7 100644
--- a/tests/stop_restart/stop_restart_tb.sv
+++ b/tests/stop_restart/stop_restart_tb.sv
@@ -20,6 +20,11 @@ module stop_restart_tb;
   localparam logic [11:0] REG_STOP_REQ    = 12'h030;
   localparam logic [11:0] REG_STOP_STATUS = 12'h034;
 
+  // presetn at its minimum length, and the first pclk edge after its release
+  // that takes a setup phase
+  localparam int PCLK_RESET_MIN       = 2;
+  localparam int APB_FIRST_SETUP_EDGE = 3;
+
   // ==========================================================================
   // Clocks and pins
   // ==========================================================================
@@ -198,9 +203,19 @@ module stop_restart_tb;
     penable = 1'b0;
   endtask
 
+  // STOP_REQ as last written, cleared with every reset pin low
+  logic [2:0] stop_written = '0;
+
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] ignored;
     apb_access(address, 1'b1, data, ignored);
+    if (address == REG_STOP_REQ) stop_written = data[2:0];
+  endtask
+
+  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want);
+    logic [31:0] data;
+    apb_access(address, 1'b0, 32'h0, data);
+    if (data !== want) fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, data, want));
   endtask
 
   // ==========================================================================
@@ -429,6 +444,53 @@ module stop_restart_tb;
     if (domain_reset_n(domain) !== 1'b1) fail($sformatf("domain %0d not released 400 ns after %s", domain, what));
   endtask
 
+  // ==========================================================================
+  // Stop state across resets
+  // ==========================================================================
+
+  // A request pin falls only after its STOP_REQ bit is written 0, and
+  // stop_ack follows each stopped level that has held for six pclk edges,
+  // through presetn as well. Both hold except just after every pin was low.
+  logic [5:0] all_low_seen = '1;
+  logic [5:0] stopped_seen [3];
+  logic [2:0] request_last = '0;
+  int         stopped_rises [3] = '{0, 0, 0};
+  int         stopped_falls [3] = '{0, 0, 0};
+  int         stop_state_checks = 0;
+
+  function automatic logic [2:0] stopped_levels();
+    return {dut.u_dec_control.stopped, dut.u_dsp_control.stopped, dut.u_adc_control.stopped};
+  endfunction
+
+  always @(posedge pclk) begin
+    logic       all_low;
+    logic [2:0] levels;
+    all_low = !(presetn || adc_rst_n || dsp_rst_n || dec_rst_n);
+    levels  = stopped_levels();
+    if (all_low) stop_written = '0;
+    if (seeded && !all_low && all_low_seen == '0) begin
+      for (int d = 0; d < 3; d++) begin
+        if (request_last[d] && !dut.u_apb_regs.stop_req[d] && stop_written[d]) begin
+          fail($sformatf("request pin %0d fell with its STOP_REQ bit still 1", d));
+        end
+        if (stopped_seen[d] == '1 && stop_ack[d] !== 1'b1) begin
+          fail($sformatf("stop_ack[%0d] is %b while domain %0d is stopped", d, stop_ack[d], d));
+        end
+        if (stopped_seen[d] == '0 && stop_ack[d] !== 1'b0) begin
+          fail($sformatf("stop_ack[%0d] is %b while domain %0d runs", d, stop_ack[d], d));
+        end
+        stop_state_checks++;
+      end
+    end
+    for (int d = 0; d < 3; d++) begin
+      if (levels[d] === 1'b1 && stopped_seen[d][0] === 1'b0) stopped_rises[d]++;
+      if (levels[d] === 1'b0 && stopped_seen[d][0] === 1'b1) stopped_falls[d]++;
+      stopped_seen[d] = {stopped_seen[d][4:0], levels[d]};
+    end
+    all_low_seen = {all_low_seen[4:0], all_low};
+    request_last = dut.u_apb_regs.stop_req;
+  end
+
   // ==========================================================================
   // Stop and restart
   // ==========================================================================
@@ -515,6 +577,300 @@ module stop_restart_tb;
     end
   endtask
 
+  // ==========================================================================
+  // presetn events
+  // ==========================================================================
+
+  task automatic write_stream_config();
+    apb_write(12'h004, 32'h0000_011B);
+    apb_write(12'h008, 32'd10);
+    apb_write(12'h020, 32'h1);
+  endtask
+
+  // presetn from a random phase, then the first transfer whose setup phase is
+  // taken, at the third pclk edge after the release
+  int presetn_pulses = 0;
+
+  task automatic presetn_then_access(input logic [11:0] address, input bit write, input logic [31:0] data,
+                                     input bit check, input logic [31:0] want);
+    logic [31:0] read_data;
+    #(random_below(2000) / 100.0);
+    presetn = 1'b0;
+    presetn_pulses++;
+    repeat (PCLK_RESET_MIN + random_below(3)) @(posedge pclk);
+    #(1.3);
+    presetn = 1'b1;
+    repeat (APB_FIRST_SETUP_EDGE - 1) @(posedge pclk);
+    apb_access(address, write, data, read_data);
+    if (write && address == REG_STOP_REQ) stop_written = data[2:0];
+    if (check && read_data !== want) begin
+      fail($sformatf("first read of 0x%03h after presetn: 0x%08h, expected 0x%08h", address, read_data, want));
+    end
+  endtask
+
+  // The domain keeps its stopped level for a while after presetn
+  task automatic expect_held(input int domain, input bit level, input int falls, input int rises);
+    repeat (40) @(posedge pclk);
+    if (stop_ack[domain] !== level) fail($sformatf("stop_ack[%0d] not %b after presetn", domain, level));
+    if (stopped_falls[domain] != falls) fail($sformatf("domain %0d restarted across presetn", domain));
+    if (stopped_rises[domain] != rises) fail($sformatf("domain %0d stopped across presetn", domain));
+  endtask
+
+  // presetn alone in each phase of a stop and of a restart of one domain
+  task automatic presetn_in_phases(input int domain);
+    logic [31:0] bit_d;
+    int          falls;
+    int          rises;
+    bit_d = 32'h1 << domain;
+
+    // request pin rising, quiet, clear and stopped
+    for (int delay = 0; delay <= 12; delay += 3) begin
+      apb_write(REG_STOP_REQ, bit_d);
+      repeat (delay) @(posedge pclk);
+      falls = stopped_falls[domain];
+      presetn_then_access(REG_STOP_REQ, 1'b0, 32'h0, 1'b1, bit_d);
+      wait_ack(domain, 1'b1);
+      expect_held(domain, 1'b1, falls, stopped_rises[domain]);
+      write_stream_config();
+      apb_write(REG_STOP_REQ, 32'h0);
+      wait_ack(domain, 1'b0);
+      #(200.0 + random_below(30000) / 100.0);
+    end
+
+    // stopped with its source off across presetn, and a restart written in
+    // the first transfer after it
+    apb_write(REG_STOP_REQ, bit_d);
+    wait_ack(domain, 1'b1);
+    source_on[domain] = 1'b0;
+    falls = stopped_falls[domain];
+    presetn_then_access(REG_STOP_STATUS, 1'b0, 32'h0, 1'b1, bit_d);
+    #(100.0 + random_below(20000) / 100.0);
+    source_on[domain] = 1'b1;
+    expect_held(domain, 1'b1, falls, stopped_rises[domain]);
+    presetn_then_access(REG_STOP_REQ, 1'b1, 32'h0, 1'b0, 32'h0);
+    wait_ack(domain, 1'b0);
+    write_stream_config();
+    #(200.0 + random_below(30000) / 100.0);
+
+    // restart in progress
+    for (int delay = 0; delay <= 9; delay += 3) begin
+      apb_write(REG_STOP_REQ, bit_d);
+      wait_ack(domain, 1'b1);
+      #(random_below(5000) / 100.0);
+      apb_write(REG_STOP_REQ, 32'h0);
+      repeat (delay) @(posedge pclk);
+      rises = stopped_rises[domain];
+      presetn_then_access(REG_STOP_REQ, 1'b0, 32'h0, 1'b1, 32'h0);
+      wait_ack(domain, 1'b0);
+      expect_held(domain, 1'b0, stopped_falls[domain], rises);
+      write_stream_config();
+      #(200.0 + random_below(30000) / 100.0);
+    end
+
+    // a new request waiting for the hold-off after a restart
+    apb_write(REG_STOP_REQ, bit_d);
+    wait_ack(domain, 1'b1);
+    apb_write(REG_STOP_REQ, 32'h0);
+    apb_write(REG_STOP_REQ, bit_d);
+    presetn_then_access(REG_STOP_REQ, 1'b0, 32'h0, 1'b1, bit_d);
+    for (int cycle = 0; cycle < 400 && dut.u_apb_regs.stop_req[domain] !== 1'b1; cycle++) @(posedge pclk);
+    if (dut.u_apb_regs.stop_req[domain] !== 1'b1) fail($sformatf("request pin %0d did not rise after presetn", domain));
+    wait_ack(domain, 1'b1);
+    write_stream_config();
+    apb_write(REG_STOP_REQ, 32'h0);
+    wait_ack(domain, 1'b0);
+    #(300.0);
+  endtask
+
+  // presetn while one domain is stopped and the others carry traffic, and
+  // presetn with every domain running
+  task automatic presetn_in_traffic();
+    int falls [3];
+    int rises [3];
+    for (int k = 0; k < 6; k++) begin
+      foreach (falls[d]) begin
+        falls[d] = stopped_falls[d];
+        rises[d] = stopped_rises[d];
+      end
+      #(random_below(100000) / 100.0);
+      presetn_then_access(REG_STOP_REQ, 1'b0, 32'h0, 1'b1, {29'd0, stop_written});
+      write_stream_config();
+      #(500.0);
+      for (int d = 0; d < 3; d++) begin
+        if (stopped_falls[d] != falls[d] || stopped_rises[d] != rises[d]) begin
+          fail($sformatf("domain %0d changed its stopped level across presetn in traffic", d));
+        end
+      end
+    end
+  endtask
+
+  // presetn together with the domain's own pin, stopped and running
+  task automatic presetn_with_pin(input int domain);
+    real period [3] = '{ADC_PERIOD_NS, DSP_PERIOD_NS, DEC_PERIOD_NS};
+    logic [31:0] bit_d;
+    int          falls;
+    bit_d = 32'h1 << domain;
+    for (int stopped = 1; stopped >= 0; stopped--) begin
+      if (stopped) begin
+        apb_write(REG_STOP_REQ, bit_d);
+        wait_ack(domain, 1'b1);
+      end
+      falls = stopped_falls[domain];
+      fork
+        presetn_then_access(REG_STOP_REQ, 1'b0, 32'h0, 1'b1, stopped ? bit_d : 32'h0);
+        begin
+          #(random_below(4000) / 100.0);
+          pulse_pin(domain, 10.0 * period[domain] + random_below(3000) / 100.0);
+        end
+      join
+      if (stopped) begin
+        #(400.0);
+        expect_held(domain, 1'b1, falls, stopped_rises[domain]);
+        apb_expect(REG_STOP_REQ, bit_d);
+        apb_write(REG_STOP_REQ, 32'h0);
+      end else begin
+        expect_released(domain, "presetn with its pin");
+      end
+      wait_ack(domain, 1'b0);
+      write_stream_config();
+      #(300.0 + random_below(30000) / 100.0);
+    end
+  endtask
+
+  // Every pin low together with every domain stopped on request, falling and
+  // rising in random order: the requests are cleared and every domain runs
+  task automatic power_up_reset();
+    int order [$] = '{0, 1, 2, 3};
+    apb_write(REG_STOP_REQ, 32'h7);
+    for (int d = 0; d < 3; d++) wait_ack(d, 1'b1);
+    #(random_below(10000) / 100.0);
+    order.shuffle();
+    foreach (order[k]) begin
+      case (order[k])
+        0:       adc_rst_n = 1'b0;
+        1:       dsp_rst_n = 1'b0;
+        2:       dec_rst_n = 1'b0;
+        default: presetn   = 1'b0;
+      endcase
+      #(random_below(3000) / 100.0);
+    end
+    #(0.1);
+    if (dut.u_apb_regs.stop_req !== 3'b000 || stop_ack !== 3'b000) begin
+      fail($sformatf("request pins %b, stop_ack %b with every reset pin low", dut.u_apb_regs.stop_req, stop_ack));
+    end
+    #(120.0 + random_below(5000) / 100.0);
+    order.shuffle();
+    foreach (order[k]) begin
+      case (order[k])
+        0:       adc_rst_n = 1'b1;
+        1:       dsp_rst_n = 1'b1;
+        2:       dec_rst_n = 1'b1;
+        default: presetn   = 1'b1;
+      endcase
+      #(random_below(5000) / 100.0);
+    end
+    repeat (APB_FIRST_SETUP_EDGE + 1) @(posedge pclk);
+    if ($isunknown({dut.u_apb_regs.stop_req, stop_ack, prdata, pslverr, pready})) begin
+      fail("unknown request pin or APB output after the power-up reset");
+    end
+    apb_expect(REG_STOP_REQ, 32'h0);
+    for (int d = 0; d < 3; d++) wait_ack(d, 1'b0);
+    for (int d = 0; d < 3; d++) begin
+      if (domain_reset_n(d) !== 1'b1) fail($sformatf("domain %0d not released after the power-up reset", d));
+    end
+    write_stream_config();
+    #(2000.0);
+  endtask
+
+  // A STOP_REQ write of one domain's bit whose last edge falls from one edge
+  // before to three edges after the first pclk edge after presetn's fall.
+  // At that first edge the write takes effect though pslverr reads 1, at the
+  // second it may, and later it is refused with no effect.
+  task automatic write_meets_presetn(input int domain, input bit set, input int offset);
+    logic [2:0] previous;
+    logic [2:0] written;
+    logic [2:0] outcome;
+    logic       refused;
+    previous = stop_written;
+    written  = set ? previous | 3'(1 << domain) : previous & ~3'(1 << domain);
+    @(posedge pclk);
+    fork
+      begin
+        #(3.5 * PCLK_PERIOD_NS);
+        paddr   = REG_STOP_REQ;
+        pwrite  = 1'b1;
+        pwdata  = {29'd0, written};
+        psel    = 1'b1;
+        penable = 1'b0;
+        #(PCLK_PERIOD_NS);
+        penable = 1'b1;
+        #(PCLK_PERIOD_NS / 2.0 - 0.1);
+        refused = pslverr;
+        @(posedge pclk);
+        #(0.1);
+        outcome = dut.u_apb_regs.stop_register;
+        stop_written = outcome;
+        @(negedge pclk);
+        psel    = 1'b0;
+        penable = 1'b0;
+      end
+      begin
+        #((4.0 - offset + 0.02 + random_below(96) / 100.0) * PCLK_PERIOD_NS);
+        presetn = 1'b0;
+        presetn_pulses++;
+        repeat (PCLK_RESET_MIN + random_below(3)) @(posedge pclk);
+      end
+    join
+    @(posedge pclk);
+    #(1.3);
+    presetn = 1'b1;
+
+    if (refused !== (offset >= 0)) begin
+      fail($sformatf("STOP_REQ write %0d edges from presetn's fall: pslverr %b", offset, refused));
+    end
+    if (offset <= 0 && outcome !== written) begin
+      fail($sformatf("STOP_REQ write %0d edges from presetn's fall: %b, expected %b", offset, outcome, written));
+    end
+    if (offset == 1 && outcome !== written && outcome !== previous) begin
+      fail($sformatf("STOP_REQ write 1 edge from presetn's fall: %b, neither %b nor %b", outcome, previous, written));
+    end
+    if (offset >= 2 && outcome !== previous) begin
+      fail($sformatf("STOP_REQ write %0d edges from presetn's fall: %b, expected %b", offset, outcome, previous));
+    end
+
+    repeat (APB_FIRST_SETUP_EDGE - 1) @(posedge pclk);
+    apb_expect(REG_STOP_REQ, {29'd0, outcome});
+    wait_ack(domain, outcome[domain]);
+    write_stream_config();
+    apb_write(REG_STOP_REQ, 32'h0);
+    wait_ack(domain, 1'b0);
+    #(200.0 + random_below(20000) / 100.0);
+  endtask
+
+  task automatic presetn_events();
+    int pushes;
+    for (int domain = 0; domain < 3; domain++) presetn_in_phases(domain);
+    for (int domain = 0; domain < 3; domain++) begin
+      for (int offset = -1; offset <= 3; offset++) begin
+        write_meets_presetn(domain, 1'b1, offset);
+        apb_write(REG_STOP_REQ, 32'h1 << domain);
+        wait_ack(domain, 1'b1);
+        write_meets_presetn(domain, 1'b0, offset);
+      end
+    end
+    apb_write(REG_STOP_REQ, 32'h2);
+    wait_ack(1, 1'b1);
+    presetn_in_traffic();
+    apb_write(REG_STOP_REQ, 32'h0);
+    wait_ack(1, 1'b0);
+    presetn_in_traffic();
+    for (int domain = 0; domain < 3; domain++) presetn_with_pin(domain);
+    pushes = boards[1].pushes;
+    power_up_reset();
+    for (int wait_us = 0; wait_us < 200 && boards[1].pushes < pushes + 100; wait_us++) #(1000.0);
+    if (boards[1].pushes < pushes + 100) fail("symbols did not flow again after the power-up reset");
+  endtask
+
   task automatic directed_events();
     int pushes;
 
@@ -583,6 +939,11 @@ module stop_restart_tb;
     directed_events();
     #(2000.0);
 
+    // presetn in each phase of a stop and a restart, with the domain's pin,
+    // in traffic, and a power-up reset with every domain stopped
+    presetn_events();
+    #(2000.0);
+
     // results
     $display("stop_restart: seed %0d, %0d dsp_clk cycles (%0d for the random events), %0d sample words", seed,
              dsp_cycles, random_cycles, sample_counter);
@@ -596,6 +957,7 @@ module stop_restart_tb;
     $display("stop acknowledge after the write: adc %0d to %0d, dsp %0d to %0d, dec %0d to %0d pclk cycles",
              stop_ack_fastest[0], stop_ack_slowest[0], stop_ack_fastest[1], stop_ack_slowest[1],
              stop_ack_fastest[2], stop_ack_slowest[2]);
+    $display("presetn: %0d pulses, %0d stop state checks", presetn_pulses, stop_state_checks);
     foreach (releases[k]) begin
       if (releases[k] < EVENTS_PER_CLOCK) fail($sformatf("domain %0d released %0d times", k, releases[k]));
     end
diff --git a/tests/unit/apb_regs_tb.sv b/tests/unit/apb_regs_tb.sv
index b2dec83..df7821f 100644
--- a/tests/unit/apb_regs_tb.sv
+++ b/tests/unit/apb_regs_tb.sv
@@ -4,7 +4,8 @@
 `timescale 1ns / 1ps
 
 // Stand-in for one clock_control: stop sequence, 8-cycle restart stretch,
-// reset state stopped, gate enable latched while the clock is low
+// reset state stopped, gate enable latched while the clock is low. The
+// request synchronizer resets to 1, so a pin reset keeps a requested stop.
 module tb_stop_responder (
   input  logic clk,
   input  logic pin_rst_n,
@@ -25,8 +26,8 @@ module tb_stop_responder (
 
   always_ff @(posedge clk or negedge pin_rst_n) begin
     if (!pin_rst_n) begin
-      request_meta <= 1'b0;
-      request      <= 1'b0;
+      request_meta <= 1'b1;
+      request      <= 1'b1;
       state        <= HALTED;
       count        <= 4'd0;
       stopped      <= 1'b1;
@@ -104,6 +105,7 @@ module tb;
   always #4.545 dec_clk = ~dec_clk;
 
   logic pclk_rst_n;
+  logic stop_rst_n;
 
   reset_sync u_pclk_reset (
     .clk       (pclk),
@@ -112,6 +114,14 @@ module tb;
     .rst_n_out (pclk_rst_n)
   );
 
+  // As at the top: every reset pin low together
+  reset_sync u_stop_reset (
+    .clk       (pclk),
+    .rst_n_in  (presetn | adc_rst_n | dsp_rst_n | dec_rst_n),
+    .test_mode (1'b0),
+    .rst_n_out (stop_rst_n)
+  );
+
   // --------------------------------------------------------------------------
   // Design under test
   // --------------------------------------------------------------------------
@@ -183,6 +193,7 @@ module tb;
   apb_regs dut (
     .pclk             (pclk),
     .rst_n            (pclk_rst_n),
+    .stop_rst_n       (stop_rst_n),
     .paddr            (paddr),
     .psel             (psel),
     .penable          (penable),
@@ -368,6 +379,7 @@ module tb;
   logic [31:0] request_want_data;
   logic        request_pending = 1'b0;
   logic [31:0] response_rdata;
+  logic [2:0]  stop_written = 3'd0;
 
   always begin
     wait (request_pending);
@@ -393,6 +405,9 @@ module tb;
       fail($sformatf("read %03h: %08h, expected %08h", request_addr, prdata, request_want_data));
     end
     response_rdata = prdata;
+    if (request_write && request_addr == STOP_REQ && pslverr === 1'b0) begin
+      stop_written = request_wdata[2:0];
+    end
     #1;
     psel    = 1'b0;
     penable = 1'b0;
@@ -546,6 +561,41 @@ module tb;
   assign cfg_now = {cfg_modcod, cfg_short, cfg_gold_n, cfg_step, cfg_tr_kp, cfg_tr_ki, cfg_cr_kf,
                     cfg_cr_kp, cfg_eq_mu_cma, cfg_eq_mu_lms, cfg_eq_cma_len, cfg_fs_threshold};
 
+  // Every reset pin low within the last six pclk edges. A pin may move on a
+  // pclk edge, so the release is taken one edge late.
+  logic [5:0] all_low_seen = 6'h3F;
+  logic [3:0] stopped_seen [3];
+  int         stop_state_checks = 0;
+
+  always @(posedge pclk) begin
+    logic all_low;
+    all_low = !(presetn || adc_rst_n || dsp_rst_n || dec_rst_n);
+    if (all_low) begin
+      stop_written = 3'd0;
+    end
+    if (!all_low && all_low_seen == 6'd0) begin
+      for (int d = 0; d < 3; d++) begin
+        // a request pin falls only after its bit is written 0
+        if (stop_req_last[d] && !stop_req[d] && stop_written[d]) begin
+          fail($sformatf("stop_req[%0d] fell with STOP_REQ[%0d] still 1", d, d));
+        end
+        // stop_ack follows a stopped level that has held for four edges,
+        // through presetn as well
+        if (stopped_seen[d] == 4'hF && stop_ack[d] !== 1'b1) begin
+          fail($sformatf("stop_ack[%0d] is %b while domain %0d is stopped", d, stop_ack[d], d));
+        end
+        if (stopped_seen[d] == 4'h0 && stop_ack[d] !== 1'b0) begin
+          fail($sformatf("stop_ack[%0d] is %b while domain %0d runs", d, stop_ack[d], d));
+        end
+        stop_state_checks++;
+      end
+    end
+    all_low_seen <= {all_low_seen[4:0], all_low};
+    for (int d = 0; d < 3; d++) begin
+      stopped_seen[d] <= {stopped_seen[d][2:0], stopped[d]};
+    end
+  end
+
   always @(posedge pclk) begin
     if (pclk_rst_n) begin
       // a stop request rises only after its acknowledge has fallen
@@ -815,14 +865,19 @@ module tb;
     wait_clear(CFG_RELOAD, 60, taken);
     expect_dsp(DEFAULTS, "presetn during a reload");
 
-    // presetn during a stop clears the request and the domain restarts
+    // presetn during a stop keeps the request, and the domain stays stopped
+    // with the reload of the defaults waiting for its restart
     apb_write(STOP_REQ, 32'h2);
     wait_stop_status(3'b010, 200);
     presetn = 1'b0;
     repeat (3) @(posedge pclk);
     presetn = 1'b1;
     repeat (3) @(posedge pclk);
-    expect_read(STOP_REQ, 32'h0);
+    expect_read(STOP_REQ, 32'h2);
+    repeat (40) @(posedge pclk);
+    wait_stop_status(3'b010, 3);
+    expect_read(CFG_RELOAD, 32'd1);
+    apb_write(STOP_REQ, 32'h0);
     wait_stop_status(3'b000, 200);
     wait_clear(CFG_RELOAD, 90, taken);
     expect_dsp(DEFAULTS, "presetn during a stop");
@@ -886,8 +941,201 @@ module tb;
     phase = 5;
   end
 
+  // --------------------------------------------------------------------------
+  // presetn and the stop state
+  // --------------------------------------------------------------------------
+  // presetn at a random pclk phase for 1 to 4 cycles, then the first transfer
+  // whose setup phase is taken: its setup edge is the third pclk edge after
+  // the release, the one at which alive rises
+  task automatic presetn_then_access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
+                                     input logic check_data, input logic [31:0] want);
+    #($urandom_range(0, 19));
+    presetn = 1'b0;
+    repeat ($urandom_range(1, 4)) @(posedge pclk);
+    #($urandom_range(1, 9));
+    presetn = 1'b1;
+    repeat (2) @(posedge pclk);
+    #1;
+    paddr   = addr;
+    pwrite  = write;
+    pwdata  = wdata;
+    psel    = 1'b1;
+    penable = 1'b0;
+    @(posedge pclk);
+    #1;
+    penable = 1'b1;
+    @(posedge pclk);
+    if (pslverr !== 1'b0) begin
+      fail($sformatf("first transfer after presetn to %03h refused", addr));
+    end
+    if (check_data && prdata !== want) begin
+      fail($sformatf("first read of %03h after presetn: %08h, expected %08h", addr, prdata, want));
+    end
+    if (write && addr == STOP_REQ && pslverr === 1'b0) begin
+      stop_written = wdata[2:0];
+    end
+    #1;
+    psel    = 1'b0;
+    penable = 1'b0;
+  endtask
+
+  // presetn alone in each phase of a stop and of a restart of each domain
+  task automatic presetn_in_phases(input int domain);
+    logic [31:0] bit_d;
+    bit_d = 32'h1 << domain;
+
+    // while the request pin rises and the domain stops
+    for (int delay = 0; delay < 12; delay += 3) begin
+      apb_write(STOP_REQ, bit_d);
+      repeat (delay) @(posedge pclk);
+      presetn_then_access(STOP_REQ, 1'b0, 32'd0, 1'b1, bit_d);
+      wait_stop_status(bit_d[2:0], 200);
+      apb_write(STOP_REQ, 32'h0);
+      wait_stop_status(3'b000, 200);
+    end
+
+    // stopped, with the first transfer a read and then a write
+    apb_write(STOP_REQ, bit_d);
+    wait_stop_status(bit_d[2:0], 200);
+    presetn_then_access(STOP_STATUS, 1'b0, 32'd0, 1'b1, bit_d);
+    repeat (40) @(posedge pclk);
+    wait_stop_status(bit_d[2:0], 3);
+    presetn_then_access(STOP_REQ, 1'b1, 32'h0, 1'b0, 32'd0);
+    wait_stop_status(3'b000, 200);
+    expect_read(STOP_REQ, 32'h0);
+
+    // while it restarts, and with a new request waiting for the hold-off
+    for (int delay = 0; delay < 12; delay += 3) begin
+      apb_write(STOP_REQ, bit_d);
+      wait_stop_status(bit_d[2:0], 200);
+      apb_write(STOP_REQ, 32'h0);
+      repeat (delay) @(posedge pclk);
+      presetn_then_access(STOP_REQ, 1'b0, 32'd0, 1'b1, 32'h0);
+      wait_stop_status(3'b000, 200);
+    end
+    apb_write(STOP_REQ, bit_d);
+    wait_stop_status(bit_d[2:0], 200);
+    apb_write(STOP_REQ, 32'h0);
+    apb_write(STOP_REQ, bit_d);
+    presetn_then_access(STOP_REQ, 1'b0, 32'd0, 1'b1, bit_d);
+    for (int cycle = 0; cycle < 200 && stop_req[domain] !== 1'b1; cycle++) @(posedge pclk);
+    if (stop_req[domain] !== 1'b1) begin
+      fail($sformatf("stop_req[%0d] did not rise after the hold-off across presetn", domain));
+    end
+    wait_stop_status(bit_d[2:0], 200);
+    apb_write(STOP_REQ, 32'h0);
+    wait_stop_status(3'b000, 200);
+    wait_clear(CFG_RELOAD, 200, taken);
+  endtask
+
+  // presetn with the domain's own pin, in either order
+  task automatic presetn_with_pin(input int domain);
+    logic [31:0] bit_d;
+    bit_d = 32'h1 << domain;
+    apb_write(STOP_REQ, bit_d);
+    wait_stop_status(bit_d[2:0], 200);
+    fork
+      begin
+        presetn = 1'b0;
+        repeat ($urandom_range(2, 6)) @(posedge pclk);
+        presetn = 1'b1;
+      end
+      begin
+        #($urandom_range(0, 60));
+        case (domain)
+          0:       begin adc_rst_n = 1'b0; #($urandom_range(110, 200)); adc_rst_n = 1'b1; end
+          1:       begin dsp_rst_n = 1'b0; #($urandom_range(110, 200)); dsp_rst_n = 1'b1; end
+          default: begin dec_rst_n = 1'b0; #($urandom_range(110, 200)); dec_rst_n = 1'b1; end
+        endcase
+      end
+    join
+    wait (pclk_rst_n == 1'b1);
+    expect_read(STOP_REQ, bit_d);
+    repeat (60) @(posedge pclk);
+    wait_stop_status(bit_d[2:0], 3);
+    apb_write(STOP_REQ, 32'h0);
+    wait_stop_status(3'b000, 200);
+
+    // running domain: its pin reset ends in a restart
+    fork
+      begin
+        presetn = 1'b0;
+        repeat ($urandom_range(2, 6)) @(posedge pclk);
+        presetn = 1'b1;
+      end
+      begin
+        #($urandom_range(0, 60));
+        case (domain)
+          0:       begin adc_rst_n = 1'b0; #($urandom_range(110, 200)); adc_rst_n = 1'b1; end
+          1:       begin dsp_rst_n = 1'b0; #($urandom_range(110, 200)); dsp_rst_n = 1'b1; end
+          default: begin dec_rst_n = 1'b0; #($urandom_range(110, 200)); dec_rst_n = 1'b1; end
+        endcase
+      end
+    join
+    wait (pclk_rst_n == 1'b1);
+    expect_read(STOP_REQ, 32'h0);
+    wait_stop_status(3'b000, 200);
+    wait_clear(CFG_RELOAD, 200, taken);
+  endtask
+
+  // Every pin low together, falling and rising in random order, with every
+  // domain stopped on request
+  task automatic power_up_reset();
+    int order [4] = '{0, 1, 2, 3};
+    apb_write(STOP_REQ, 32'h7);
+    wait_stop_status(3'b111, 200);
+    order.shuffle();
+    foreach (order[k]) begin
+      case (order[k])
+        0:       adc_rst_n = 1'b0;
+        1:       dsp_rst_n = 1'b0;
+        2:       dec_rst_n = 1'b0;
+        default: presetn   = 1'b0;
+      endcase
+      #($urandom_range(0, 30));
+    end
+    #1;
+    if (stop_req !== 3'd0 || stop_ack !== 3'd0) begin
+      fail($sformatf("stop_req %b, stop_ack %b with every reset pin low", stop_req, stop_ack));
+    end
+    repeat (8) @(posedge pclk);
+    order.shuffle();
+    foreach (order[k]) begin
+      case (order[k])
+        0:       adc_rst_n = 1'b1;
+        1:       dsp_rst_n = 1'b1;
+        2:       dec_rst_n = 1'b1;
+        default: presetn   = 1'b1;
+      endcase
+      #($urandom_range(0, 150));
+    end
+    wait (pclk_rst_n == 1'b1);
+    repeat (2) @(posedge pclk);
+    if ($isunknown({stop_req, stop_ack, prdata, pslverr})) begin
+      fail("unknown stop pin or APB output after the power-up reset");
+    end
+    if (stop_req !== 3'd0) begin
+      fail($sformatf("stop_req %b after the power-up reset", stop_req));
+    end
+    expect_read(STOP_REQ, 32'h0);
+    wait_stop_status(3'b000, 200);
+    wait_clear(CFG_RELOAD, 200, taken);
+    expect_dsp(DEFAULTS, "after the power-up reset");
+  endtask
+
   initial begin
     wait (phase == 5);
+    for (int domain = 0; domain < 3; domain++) begin
+      presetn_in_phases(domain);
+      presetn_with_pin(domain);
+    end
+    power_up_reset();
+    $display("FIGURE stop_state_checks %0d", stop_state_checks);
+    phase = 6;
+  end
+
+  initial begin
+    wait (phase == 6);
 
     // Transfers in reset are refused, the first one after it is served
     @(negedge pclk);
diff --git a/tests/unit/clock_control_tb.sv b/tests/unit/clock_control_tb.sv
index ba2195c..0419621 100644
--- a/tests/unit/clock_control_tb.sv
+++ b/tests/unit/clock_control_tb.sv
@@ -816,6 +816,49 @@ module tb;
       errors++;
     end
 
+    // A request held through the domain's own pin reset with the source
+    // running, as presetn together with that pin leaves it
+    scenario = "request held through a pin reset";
+    for (domain = 0; domain < 3; domain++) begin
+      set_request(domain, 1'b1);
+      wait_stopped(domain, 200);
+      stop_events[domain]++;
+      settle(0, 100);
+      pulse_pin(domain, reset_length(domain) + $urandom_range(0, 40));
+      expect_gate_closed(domain, 40);
+      if (!domain_stopped(domain) || domain_reset(domain) !== 1'b0) begin
+        $error("domain %0d left stopped after a pin reset with its request held", domain);
+        errors++;
+      end
+      restart(domain);
+      settle(300, 500);
+    end
+
+    // Every domain stopped on request, then every pin low while the requests
+    // fall, as the power-up reset clears them: every domain comes up running
+    scenario = "requests cleared with every pin low";
+    for (domain = 0; domain < 3; domain++) set_request(domain, 1'b1);
+    for (domain = 0; domain < 3; domain++) wait_stopped(domain, 200);
+    adc_rst_n = 1'b0;
+    dsp_rst_n = 1'b0;
+    dec_rst_n = 1'b0;
+    settle(0, 40);
+    stop_req = 3'b000;
+    settle(120, 200);
+    dec_rst_n = 1'b1;
+    settle(0, 60);
+    adc_rst_n = 1'b1;
+    settle(0, 60);
+    dsp_rst_n = 1'b1;
+    settle(400, 500);
+    for (domain = 0; domain < 3; domain++) begin
+      if (domain_stopped(domain) || domain_reset(domain) !== 1'b1) begin
+        $error("domain %0d not running after the requests fell in reset", domain);
+        errors++;
+      end
+    end
+    settle(300, 500);
+
     // Scan shift opens every gate and holds every domain reset off
     scenario = "scan shift";
     test_mode = 1'b1;
diff --git a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
index 7f79e84..cc4cc01 100644
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -24,9 +24,9 @@ module xcheck_tb;
   always #(DEC_PERIOD_NS / 2.0) dec_clk = ~dec_clk;
   always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
 
-  logic         adc_rst_n = 1'b0;
-  logic         dsp_rst_n = 1'b0;
-  logic         dec_rst_n = 1'b0;
+  logic         adc_rst_n;
+  logic         dsp_rst_n;
+  logic         dec_rst_n;
   logic         presetn   = 1'b0;
   logic [39:0]  adc_data  = '0;
   logic [31:0]  sym_data;
@@ -119,6 +119,7 @@ module xcheck_tb;
       if ($isunknown(pready)) fail("pready is unknown");
       if ($isunknown(pslverr)) fail("pslverr is unknown");
       if ($isunknown(stop_ack)) fail("stop_ack is unknown");
+      if ($isunknown(dut.u_apb_regs.stop_req)) fail("a stop request pin is unknown");
     end
   end
 
@@ -151,10 +152,63 @@ module xcheck_tb;
     penable = 1'b0;
   endtask
 
+  // ==========================================================================
+  // Power-on without the overlap
+  // ==========================================================================
+  // The domain pins start high, so the four pins are never low together,
+  // which the integration notes do not allow. The stop state is then never
+  // reset, and this run passes only if it reads unknown.
+  task automatic power_on_without_overlap();
+    logic [31:0] stop_request;
+    #(100.0);
+    presetn = 1'b1;
+    #(100.0);
+    adc_rst_n = 1'b0;
+    dsp_rst_n = 1'b0;
+    dec_rst_n = 1'b0;
+    #(120.0);
+    adc_rst_n = 1'b1;
+    dsp_rst_n = 1'b1;
+    dec_rst_n = 1'b1;
+    #(1000.0);
+
+    @(negedge pclk);
+    paddr   = 12'h030;
+    pwrite  = 1'b0;
+    psel    = 1'b1;
+    penable = 1'b0;
+    @(negedge pclk);
+    penable = 1'b1;
+    #(PCLK_PERIOD_NS / 4.0);
+    stop_request = prdata;
+    @(negedge pclk);
+    psel    = 1'b0;
+    penable = 1'b0;
+
+    $display("xcheck without overlap: STOP_REQ 0x%08h, request pins %b, stop_ack %b, pslverr %b",
+             stop_request, dut.u_apb_regs.stop_req, stop_ack, pslverr);
+    if ($isunknown(stop_request[2:0]) && $isunknown(dut.u_apb_regs.stop_req) && !$isunknown(pslverr)) begin
+      $display("XCHECK WITHOUT OVERLAP PASS: stop state unknown, as specified");
+    end else begin
+      $error("XCHECK WITHOUT OVERLAP FAIL: the stop state is known after a power-on without the overlap");
+    end
+  endtask
+
   // ==========================================================================
   // Main sequence
   // ==========================================================================
   initial begin
+    if ($test$plusargs("without_overlap")) begin
+      adc_rst_n = 1'b1;
+      dsp_rst_n = 1'b1;
+      dec_rst_n = 1'b1;
+      power_on_without_overlap();
+      $finish;
+    end
+    adc_rst_n = 1'b0;
+    dsp_rst_n = 1'b0;
+    dec_rst_n = 1'b0;
+
     $readmemh("tests/cases/events_32apsk/meta.hex", stimulus_meta);
     stimulus_count = stimulus_meta[0] > STIMULUS_MAX ? STIMULUS_MAX : stimulus_meta[0];
     $readmemh("tests/cases/events_32apsk/adc.hex", stimulus, 0, stimulus_count - 1);
@@ -180,10 +234,17 @@ module xcheck_tb;
     apb_write(12'h040, 32'h1);
     for (int address = 0; address <= 12'h058; address += 4) apb_read(address[11:0]);
 
-    // traffic, then a dec stop and restart with the checks running
+    // traffic, then a dec stop and restart with the checks running, and
+    // presetn alone in the stop, which leaves dec stopped
     #(60000.0);
     apb_write(12'h030, 32'h4);
     #(1000.0);
+    @(negedge pclk);
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    presetn = 1'b1;
+    #(400.0);
+    if (stop_ack !== 3'b100) fail($sformatf("stop_ack %b after presetn in a dec stop, expected 100", stop_ack));
     apb_write(12'h030, 32'h0);
     #(4000.0);
     apb_write(12'h040, 32'h1);
