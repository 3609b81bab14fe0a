// ----------------------------------------------------------------------------
// scan_tb.sv  Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_tb;

  localparam int    CHAINS      = 16;
  localparam int    MAX_LENGTH  = 4096;
  localparam int    EXTRA_BITS  = 1024;
  localparam real   TEST_PERIOD = 40.0;

  logic               test_clock = 1'b0;
  logic [CHAINS-1:0]  scan_in    = '0;
  wire  [CHAINS-1:0]  scan_out;

  // Functional outputs, unchecked
  wire  [31:0]        prdata;
  wire                pready;
  wire                pslverr;
  wire  [2:0]         stop_ack;
  wire  [31:0]        sym_data;
  wire                sym_first;
  wire                sym_valid;
  wire  [135:0]       bbf_out;

  always #(TEST_PERIOD / 2) test_clock = !test_clock;

  // ==========================================================================
  // Design in scan shift
  // ==========================================================================

  // One test clock on every clock port, resets off, functional inputs low
  heze_demod dut (
    .adc_clk   (test_clock),
    .dsp_clk   (test_clock),
    .dec_clk   (test_clock),
    .pclk      (test_clock),
    .adc_rst_n (1'b1),
    .dsp_rst_n (1'b1),
    .dec_rst_n (1'b1),
    .presetn   (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .adc_data  (40'd0),
    .sym_ready (1'b0),
    .bbf_in    (136'd0),
    .paddr     (12'd0),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .stop_ack  (stop_ack),
    .sym_data  (sym_data),
    .sym_first (sym_first),
    .sym_valid (sym_valid),
    .bbf_out   (bbf_out)
  );

  // ==========================================================================
  // Chain list
  // ==========================================================================

  int    length     [CHAINS];
  string domain     [CHAINS];
  int    longest;

  task automatic read_chains(input string path);
    int    file;
    int    index;
    int    count;
    int    flops;
    string clock;
    string first_flop;
    string last_flop;
    bit    listed [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_tb: cannot open chain list %s", path);
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %s %d %s %s\n", index, clock, flops, first_flop, last_flop);
      if (count != 5) begin
        continue;
      end
      if (index < 0 || index >= CHAINS || listed[index]) begin
        $fatal(1, "scan_tb: chain %0d listed twice or out of range", index);
      end
      if (flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "scan_tb: chain %0d has a length of %0d", index, flops);
      end
      listed[index] = 1'b1;
      length[index] = flops;
      domain[index] = clock;
    end
    $fclose(file);
    foreach (listed[chain]) begin
      if (!listed[chain]) begin
        $fatal(1, "scan_tb: chain %0d is missing from %s", chain, path);
      end
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A 15-bit maximal LFSR per chain, each from its own seed. Its period of
  // 32,767 is far longer than any chain, so a chain one flop longer or
  // shorter than listed reads the sequence at the wrong offset and fails.
  logic [14:0] lfsr    [CHAINS];
  logic        history [CHAINS][$];

  function automatic logic [14:0] lfsr_next(input logic [14:0] state);
    return {state[13:0], state[14] ^ state[13]};
  endfunction

  // ==========================================================================
  // Shift and check
  // ==========================================================================

  int passed;
  int failed;
  int checked  [CHAINS];
  int errors   [CHAINS];
  int unknowns [CHAINS];

  initial begin
    string chain_file;
    int    cycles;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan_tb: give the chain list as +chains=FILE");
    end
    read_chains(chain_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 15'h1 + 15'(chain * 2039);
    end
    cycles = longest + EXTRA_BITS;
    $display("scan_tb: %0d shift cycles, longest chain %0d", cycles, longest);

    // First bit before the first edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = lfsr[chain][0];
      history[chain].push_back(lfsr[chain][0]);
    end

    // The bit taken at edge k leaves the last flop after edge k + length - 1
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(posedge test_clock);
      #(TEST_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = edge_count - length[chain] + 1;
        if (sent >= 0) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (unknowns[chain] <= 3) begin
              $display("scan_tb: chain %0d edge %0d: scan_out is %b", chain, edge_count, scan_out[chain]);
            end
          end else if (scan_out[chain] !== history[chain][sent]) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("scan_tb: chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], history[chain][sent]);
            end
          end
        end
        lfsr[chain] = lfsr_next(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        history[chain].push_back(lfsr[chain][0]);
      end
    end

    // Verdict per chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && unknowns[chain] == 0 && checked[chain] > EXTRA_BITS) begin
        passed++;
        $display("SCAN chain %2d %-8s length %4d: pass, %0d bits", chain, domain[chain],
                 length[chain], checked[chain]);
      end else begin
        failed++;
        $display("SCAN chain %2d %-8s length %4d: FAIL, %0d of %0d bits wrong, %0d unknown",
                 chain, domain[chain], length[chain], errors[chain], checked[chain], unknowns[chain]);
      end
    end
    $display("SCAN %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan_tb: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
