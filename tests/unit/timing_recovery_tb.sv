// ----------------------------------------------------------------------------
// timing_recovery_tb.sv  Timing recovery against the model, symbol by symbol
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb;

  localparam int MAX_WORDS   = 16384;
  localparam string CASES    = "tests/cases/unit/timing_recovery";
  localparam int DRAIN       = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid;
  logic [39:0] in_data;
  logic        in_ready;
  logic [31:0] cfg_step;
  logic [3:0]  cfg_kp;
  logic [4:0]  cfg_ki;
  logic        out_valid;
  logic [39:0] out_data;
  logic [15:0] status_error;

  logic [31:0] config_words [7];
  logic [47:0] stimulus [MAX_WORDS];
  logic [55:0] expected [MAX_WORDS];

  int errors;
  int received;
  int case_errors;
  int busy_cycles;
  int busy_symbols;
  bit in_busy_half;
  longint status_total;
  int status_count;

  always #5 clk = ~clk;

  timing_recovery dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .cfg_step     (cfg_step),
    .cfg_kp       (cfg_kp),
    .cfg_ki       (cfg_ki),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .status_error (status_error)
  );

  // Output check
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= int'(config_words[4])) begin
        if (case_errors < 5) begin
          $display("symbol %0d: beyond the %0d expected", received, config_words[4]);
        end
        case_errors++;
      end else if ({status_error, out_data} !== expected[received]) begin
        if (case_errors < 5) begin
          $display("symbol %0d: data %h status %h, model data %h status %h", received,
                   out_data, status_error, expected[received][39:0], expected[received][55:40]);
        end
        case_errors++;
      end
      if (received >= int'(config_words[4]) / 2) begin
        status_total += longint'($signed(status_error));
        status_count++;
      end
      received++;
    end
    if (rst_n && in_busy_half) begin
      busy_cycles++;
      if (out_valid) begin
        busy_symbols++;
      end
    end
  end

  // Sample FIFO read side with the recorded gaps. A cut above zero asserts the
  // reset with that word on the bus, and only the symbols before it are checked.
  task automatic run_case(input string name, input int cut = 0);
    int words;
    int half;
    case_errors = 0;
    received = 0;
    busy_cycles = 0;
    busy_symbols = 0;
    in_busy_half = 1'b0;
    status_total = 0;
    status_count = 0;

    for (int index = 0; index < 7; index++) begin
      config_words[index] = 32'd0;
    end
    $readmemh({CASES, "/", name, "/config.hex"}, config_words);
    $readmemh({CASES, "/", name, "/input.hex"}, stimulus);
    $readmemh({CASES, "/", name, "/expected.hex"}, expected);
    words = int'(config_words[3]);
    half = int'(config_words[5]);
    if ($isunknown(config_words[3]) || words == 0 || config_words[4] == 32'd0) begin
      $display("%s: no vectors read", name);
      case_errors++;
      words = 0;
    end

    @(negedge clk);
    rst_n    = 1'b0;
    in_valid = 1'b0;
    in_data  = 40'd0;
    cfg_step = config_words[0];
    cfg_kp   = config_words[1][3:0];
    cfg_ki   = config_words[2][4:0];
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Control outputs known from the first cycle after reset
    @(negedge clk);
    if ($isunknown({in_ready, out_valid, status_error})) begin
      $display("%s: control output unknown after reset", name);
      case_errors++;
    end

    if (cut > 0 && cut < words) begin
      words = cut;
    end
    for (int word = 0; word < words; word++) begin
      in_valid = 1'b0;
      repeat (int'(stimulus[word][47:40])) @(negedge clk);
      in_valid = 1'b1;
      in_data  = stimulus[word][39:0];
      in_busy_half = (word >= 16 && word < half);
      while (!in_ready) begin
        @(negedge clk);
      end
      @(negedge clk);
    end
    if (cut > 0) begin
      in_valid = 1'b1;
      in_data  = stimulus[words][39:0];
      rst_n    = 1'b0;
      @(negedge clk);
      if (in_ready !== 1'b0) begin
        $display("%s: in_ready during reset", name);
        case_errors++;
      end
    end
    in_valid = 1'b0;
    in_busy_half = 1'b0;
    repeat (DRAIN) @(negedge clk);

    if (cut > 0 && (received == 0 || received >= int'(config_words[4]))) begin
      $display("%s: %0d symbols before the cut", name, received);
      case_errors++;
    end else if (cut == 0 && received != int'(config_words[4])) begin
      $display("%s: %0d symbols, model %0d", name, received, config_words[4]);
      case_errors++;
    end

    // Mean loop integrator over the second half, where the case gives a limit
    if (cut == 0 && config_words[6] != 32'd0) begin
      real mean;
      mean = status_count == 0 ? 0.0 : real'(status_total) / real'(status_count);
      $display("%s: status_error mean %0.1f over %0d symbols", name, mean, status_count);
      if (status_count == 0 || mean > real'(config_words[6]) || mean < -real'(config_words[6])) begin
        $display("%s: status_error mean %0.1f beyond %0d", name, mean, config_words[6]);
        case_errors++;
      end
    end
    $display("FIGURE %s symbols %0d errors %0d symbols_per_cycle %0.3f", name, received, case_errors,
             busy_cycles == 0 ? 0.0 : real'(busy_symbols) / real'(busy_cycles));
    errors += case_errors;
  endtask

  initial begin
    errors = 0;
    received = 0;
    case_errors = 0;
    in_busy_half = 1'b0;
    config_words[4] = 32'd0;
    run_case("nominal");
    run_case("offset", 2345);
    run_case("offset");
    run_case("slow");
    run_case("full");
    run_case("narrow");
    run_case("fastest");
    run_case("slowest");
    run_case("clamp_low");
    run_case("clamp_high");
    if (errors == 0) begin
      $display("BENCH PASS timing_recovery");
    end else begin
      $error("BENCH FAIL timing_recovery: %0d errors", errors);
    end
    $finish;
  end

endmodule
