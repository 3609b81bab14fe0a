// ----------------------------------------------------------------------------
// equalizer_tb.sv  Equalizer unit testbench against model vectors
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module equalizer_tb;

  localparam int    TAPS        = 12;
  localparam int    MAX_SYMBOLS = 16384;
  localparam string CASE_DIR    = "tests/cases/unit/equalizer/";

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [1:0]  in_kind = 2'd3;
  logic [1:0]  in_rot = '0;
  logic        in_first = 1'b0;
  logic [4:0]  cfg_modcod = 5'd4;
  logic [3:0]  cfg_mu_cma = 4'd10;
  logic [3:0]  cfg_mu_lms = 4'd9;
  logic [15:0] cfg_cma_len = 16'd4096;
  logic        out_valid;
  logic [15:0] out_data;
  logic        out_first;
  logic        status_dd;

  always #5 clk = ~clk;

  equalizer #(
    .TAPS (TAPS)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_kind     (in_kind),
    .in_rot      (in_rot),
    .in_first    (in_first),
    .cfg_modcod  (cfg_modcod),
    .cfg_mu_cma  (cfg_mu_cma),
    .cfg_mu_lms  (cfg_mu_lms),
    .cfg_cma_len (cfg_cma_len),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_first   (out_first),
    .status_dd   (status_dd)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [47:0] stimulus [MAX_SYMBOLS];
  logic [19:0] expected [MAX_SYMBOLS];
  logic [31:0] config_words [6];

  int errors = 0;
  int received = 0;
  int expected_count = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking && out_valid) begin
      if (received >= expected_count) begin
        $display("extra output %0d: %h first %0d", received, out_data, out_first);
        errors++;
      end else if ({out_first, out_data} !== expected[received][16:0]) begin
        if (errors < 10) begin
          $display("output %0d: got %h first %0d, expected %h first %0d", received, out_data,
                   out_first, expected[received][15:0], expected[received][16]);
        end
        errors++;
      end
      received++;
    end
  end

  // --------------------------------------------------------------------------
  // One case
  // --------------------------------------------------------------------------

  task automatic run_case(input string name);
    int symbols;
    int case_errors;
    case_errors = errors;
    $readmemh({CASE_DIR, name, "_cfg.hex"}, config_words);
    $readmemh({CASE_DIR, name, "_in.hex"}, stimulus);
    $readmemh({CASE_DIR, name, "_out.hex"}, expected);
    cfg_modcod     = config_words[0][4:0];
    cfg_mu_cma     = config_words[1][3:0];
    cfg_mu_lms     = config_words[2][3:0];
    cfg_cma_len    = config_words[3][15:0];
    symbols        = config_words[4];
    expected_count = config_words[5];
    received       = 0;

    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    checking = 1'b1;
    @(posedge clk);

    // Inputs change 1 ns after the edge. Driven on the edge itself, they race the
    // unit's latch-based clock gates in Verilator, which then see the new valid.
    #1;
    for (int n = 0; n < symbols; n++) begin
      for (int idle = 0; idle < int'(stimulus[n][47:44]); idle++) begin
        in_valid = 1'b0;
        in_data  = $urandom;
        in_kind  = 2'($urandom);
        @(posedge clk);
        #1;
      end
      in_valid = 1'b1;
      in_first = stimulus[n][40];
      in_rot   = stimulus[n][37:36];
      in_kind  = stimulus[n][33:32];
      in_data  = stimulus[n][31:0];
      @(posedge clk);
      #1;
    end
    in_valid = 1'b0;
    repeat (20) @(posedge clk);
    checking = 1'b0;

    if (received != expected_count) begin
      $display("%s: %0d outputs, expected %0d", name, received, expected_count);
      errors++;
    end
    if (status_dd !== 1'b1) begin
      $display("%s: status_dd not set", name);
      errors++;
    end
    $display("%s: %0d symbols in, %0d out, %0d mismatches", name, symbols, received, errors - case_errors);
  endtask

  initial begin
    run_case("qpsk");
    run_case("psk8");
    run_case("apsk16");
    run_case("apsk32");
    run_case("dd_start");
    run_case("large_steps");
    run_case("slip_psk8");
    run_case("slip_qpsk");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("equalizer mismatches");
    end
    $finish;
  end

endmodule
