// ----------------------------------------------------------------------------
// xcheck_tb.sv  Four-state check of the control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  localparam real ADC_PERIOD_NS  = 10.526;
  localparam real DSP_PERIOD_NS  = 10.0;
  localparam real DEC_PERIOD_NS  = 9.091;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam int  STIMULUS_MAX   = 32768;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================
  logic adc_clk = 1'b0;
  logic dsp_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic pclk    = 1'b0;

  always #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  always #(DSP_PERIOD_NS / 2.0) dsp_clk = ~dsp_clk;
  always #(DEC_PERIOD_NS / 2.0) dec_clk = ~dec_clk;
  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

  logic         adc_rst_n;
  logic         dsp_rst_n;
  logic         dec_rst_n;
  logic         presetn   = 1'b0;
  logic [39:0]  adc_data  = '0;
  logic [31:0]  sym_data;
  logic         sym_first;
  logic         sym_valid;
  logic         sym_ready = 1'b0;
  logic [135:0] bbf_in    = '0;
  logic [135:0] bbf_out;
  logic [11:0]  paddr     = '0;
  logic         psel      = 1'b0;
  logic         penable   = 1'b0;
  logic         pwrite    = 1'b0;
  logic [31:0]  pwdata    = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [2:0]   stop_ack;
  logic [15:0]  scan_out;

  heze_demod dut (
    .adc_clk   (adc_clk),
    .adc_data  (adc_data),
    .dsp_clk   (dsp_clk),
    .dec_clk   (dec_clk),
    .sym_data  (sym_data),
    .sym_first (sym_first),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .bbf_in    (bbf_in),
    .bbf_out   (bbf_out),
    .pclk      (pclk),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .stop_ack  (stop_ack),
    .adc_rst_n (adc_rst_n),
    .dsp_rst_n (dsp_rst_n),
    .dec_rst_n (dec_rst_n),
    .presetn   (presetn),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic [39:0] stimulus [STIMULUS_MAX];
  logic [31:0] stimulus_meta [16];
  int          stimulus_count = 1;
  int          stimulus_index = 0;

  always @(negedge adc_clk) begin
    adc_data = stimulus[stimulus_index];
    stimulus_index = (stimulus_index + 1) % stimulus_count;
  end

  always @(negedge dec_clk) sym_ready = $urandom_range(0, 3) != 0;

  // ==========================================================================
  // Checks
  // ==========================================================================
  int  error_count = 0;
  bit  link_checked = 1'b0;
  bit  apb_checked  = 1'b0;
  int  words = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  always @(posedge dec_clk) begin
    if (link_checked) begin
      if ($isunknown(sym_valid)) fail("sym_valid is unknown");
      if ($isunknown(sym_first)) fail("sym_first is unknown");
      if (sym_valid === 1'b1 && $isunknown(sym_data)) fail("sym_data is unknown while valid");
      if (sym_valid === 1'b1 && sym_ready) words++;
    end
  end

  always @(posedge pclk) begin
    if (apb_checked) begin
      if ($isunknown(pready)) fail("pready is unknown");
      if ($isunknown(pslverr)) fail("pslverr is unknown");
      if ($isunknown(stop_ack)) fail("stop_ack is unknown");
      if ($isunknown(dut.u_apb_regs.stop_req)) fail("a stop request pin is unknown");
    end
  end

  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    paddr   = address;
    pwrite  = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    #(PCLK_PERIOD_NS / 4.0);
    if ($isunknown(prdata)) fail($sformatf("prdata unknown after a read of 0x%03h", address));
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    paddr   = address;
    pwrite  = 1'b1;
    pwdata  = data;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ==========================================================================
  // Power-on without the overlap
  // ==========================================================================
  // The domain pins start high, so the four pins are never low together,
  // which the integration notes do not allow. The stop state is then never
  // reset, and this run passes only if it reads unknown.
  task automatic power_on_without_overlap();
    logic [31:0] stop_request;
    #(100.0);
    presetn = 1'b1;
    #(100.0);
    adc_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    dec_rst_n = 1'b0;
    #(120.0);
    adc_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    #(1000.0);

    @(negedge pclk);
    paddr   = 12'h030;
    pwrite  = 1'b0;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    #(PCLK_PERIOD_NS / 4.0);
    stop_request = prdata;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;

    $display("xcheck without overlap: STOP_REQ 0x%08h, request pins %b, stop_ack %b, pslverr %b",
             stop_request, dut.u_apb_regs.stop_req, stop_ack, pslverr);
    if ($isunknown(stop_request[2:0]) && $isunknown(dut.u_apb_regs.stop_req) && !$isunknown(pslverr)) begin
      $display("XCHECK WITHOUT OVERLAP PASS: stop state unknown, as specified");
    end else begin
      $error("XCHECK WITHOUT OVERLAP FAIL: the stop state is known after a power-on without the overlap");
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    if ($test$plusargs("without_overlap")) begin
      adc_rst_n = 1'b1;
      dsp_rst_n = 1'b1;
      dec_rst_n = 1'b1;
      power_on_without_overlap();
      $finish;
    end
    adc_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    dec_rst_n = 1'b0;

    $readmemh("tests/cases/events_32apsk/meta.hex", stimulus_meta);
    stimulus_count = stimulus_meta[0] > STIMULUS_MAX ? STIMULUS_MAX : stimulus_meta[0];
    $readmemh("tests/cases/events_32apsk/adc.hex", stimulus, 0, stimulus_count - 1);

    // every reset at its minimum length, from an unknown start
    #(120.0);
    presetn   = 1'b1;
    dsp_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    apb_checked = 1'b1;

    // every domain has left reset once stop_ack falls
    for (int cycle = 0; cycle < 100 && stop_ack !== 3'b000; cycle++) @(posedge pclk);
    if (stop_ack !== 3'b000) fail($sformatf("stop_ack is %b 100 pclk cycles after reset", stop_ack));
    link_checked = 1'b1;

    for (int address = 0; address <= 12'h058; address += 4) apb_read(address[11:0]);
    apb_write(12'h004, 32'h0000_011B);
    apb_write(12'h008, 32'd10);
    apb_write(12'h020, 32'h1);
    apb_write(12'h040, 32'h1);
    for (int address = 0; address <= 12'h058; address += 4) apb_read(address[11:0]);

    // traffic, then a dec stop and restart with the checks running, and
    // presetn alone in the stop, which leaves dec stopped
    #(60000.0);
    apb_write(12'h030, 32'h4);
    #(1000.0);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    #(400.0);
    if (stop_ack !== 3'b100) fail($sformatf("stop_ack %b after presetn in a dec stop, expected 100", stop_ack));
    apb_write(12'h030, 32'h0);
    #(4000.0);
    apb_write(12'h040, 32'h1);
    #(1000.0);
    for (int address = 0; address <= 12'h058; address += 4) apb_read(address[11:0]);

    $display("xcheck: %0d link words taken", words);
    if (words == 0) fail("no link word was taken, so sym_data went unchecked");
    if (error_count == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
