// ----------------------------------------------------------------------------
// carrier_recovery_tb.sv  Carrier recovery against the model, bit for bit
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb;

  localparam int    MAX_IN  = 524288;
  localparam int    MAX_OUT = 524288;
  localparam string CASES   = "tests/cases/unit/carrier_recovery/";

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid;
  logic [39:0] in_data;
  logic [1:0]  in_kind;
  logic [1:0]  in_rot;
  logic [15:0] in_index;
  logic        in_hdr_end;
  logic [15:0] in_freq;
  logic        in_freq_valid;
  logic [4:0]  cfg_modcod;
  logic        cfg_short;
  logic [3:0]  cfg_kf;
  logic [3:0]  cfg_kp;
  logic        out_valid;
  logic [31:0] out_data;
  logic [1:0]  out_kind;
  logic [1:0]  out_rot;
  logic        out_first;
  logic        status_freq_lock;
  logic [15:0] status_freq;

  logic [31:0] config_words [8];
  logic [77:0] stimulus [MAX_IN];
  logic [36:0] expected [MAX_OUT];

  string case_name;
  int    in_count;
  int    out_count;
  int    received;
  int    errors;
  int    gap_percent;
  int    rate;
  int    hold_at;
  int    hold_length;
  int    min_holds;
  int    holds;
  int    cycles;
  int    distance;
  int    distance_min;
  int    distance_max;
  int    unlocks;
  int    min_unlocks;
  int    max_unlocks;
  int    freq_expect;
  int    freq_tol;
  int    freq_signed;
  logic  lock_last;

  always #5 clk = ~clk;

  carrier_recovery dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_kind          (in_kind),
    .in_rot           (in_rot),
    .in_index         (in_index),
    .in_hdr_end       (in_hdr_end),
    .in_freq          (in_freq),
    .in_freq_valid    (in_freq_valid),
    .cfg_modcod       (cfg_modcod),
    .cfg_short        (cfg_short),
    .cfg_kf           (cfg_kf),
    .cfg_kp           (cfg_kp),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_kind         (out_kind),
    .out_rot          (out_rot),
    .out_first        (out_first),
    .status_freq_lock (status_freq_lock),
    .status_freq      (status_freq)
  );

  // Output check
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (received >= out_count) begin
        if (errors < 10) begin
          $display("output %0d beyond the %0d of the model", received, out_count);
        end
        errors++;
      end else if ({out_first, out_rot, out_kind, out_data} !== expected[received]) begin
        if (errors < 10) begin
          $display("output %0d: first %b rot %0d kind %0d data %h, model first %b rot %0d kind %0d data %h",
                   received, out_first, out_rot, out_kind, out_data, expected[received][36],
                   expected[received][35:34], expected[received][33:32], expected[received][31:0]);
        end
        errors++;
      end
      received++;
    end
  end

  // Falls of the frequency lock
  always @(posedge clk) begin
    if (rst_n && lock_last && !status_freq_lock) begin
      unlocks++;
    end
    lock_last = status_freq_lock;
  end

  // Reader held by a write into its macro, and ring distance. A netlist has
  // no such nets, so NETLIST leaves both counts at their start values.
`ifndef NETLIST
  always @(posedge clk) begin
    if (rst_n && dut.u_reader.active && !dut.read_issue) begin
      holds++;
    end
    if (rst_n && dut.read_issue) begin
      distance = (int'(dut.ring_write_addr) - int'(dut.read_addr) + 3072) % 3072;
      if (distance < distance_min) begin
        distance_min = distance;
      end
      if (distance > distance_max) begin
        distance_max = distance;
      end
    end
  end
`endif

  task automatic drive(input int symbol);
    {in_freq_valid, in_freq, in_hdr_end, in_index, in_rot, in_kind, in_data} = stimulus[symbol];
    in_valid = 1'b1;
  endtask

  task automatic idle();
    in_valid      = 1'b0;
    in_data       = '0;
    in_kind       = 2'd3;
    in_rot        = 2'd0;
    in_index      = '0;
    in_hdr_end    = 1'b0;
    in_freq       = '0;
    in_freq_valid = 1'b0;
  endtask

  initial begin
    int sent;
    int quiet;
    int seed;

    if (!$value$plusargs("case=%s", case_name)) case_name = "short_qpsk";
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 30;
    if (!$value$plusargs("rate=%d", rate)) rate = 0;
    if (!$value$plusargs("hold_at=%d", hold_at)) hold_at = -1;
    if (!$value$plusargs("hold_length=%d", hold_length)) hold_length = 1300;
    if (!$value$plusargs("min_holds=%d", min_holds)) min_holds = 0;
    if (!$value$plusargs("min_unlocks=%d", min_unlocks)) min_unlocks = 0;
    if (!$value$plusargs("max_unlocks=%d", max_unlocks)) max_unlocks = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("freq_expect=%d", freq_expect)) freq_expect = 0;
    if (!$value$plusargs("freq_tol=%d", freq_tol)) freq_tol = -1;
    void'($urandom(seed));

    $readmemh({CASES, case_name, "_cfg.hex"}, config_words);
    $readmemh({CASES, case_name, "_in.hex"}, stimulus);
    $readmemh({CASES, case_name, "_out.hex"}, expected);
    cfg_modcod = config_words[0][4:0];
    cfg_short  = config_words[1][0];
    cfg_kf     = config_words[2][3:0];
    cfg_kp     = config_words[3][3:0];
    in_count   = int'(config_words[4]);
    out_count  = int'(config_words[5]);
    errors       = 0;
    received     = 0;
    holds        = 0;
    unlocks      = 0;
    lock_last    = 1'b0;
    cycles       = 0;
    distance_min = 3072;
    distance_max = 0;

    idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Input with gaps, a low rate or a long hold
    sent = 0;
    while (sent < in_count) begin
      @(negedge clk);
      cycles++;
      if (sent == hold_at) begin
        idle();
        repeat (hold_length) @(negedge clk);
        hold_at = -1;
      end
      if (rate > 0 ? (cycles % rate == 0) : ($urandom_range(99) >= gap_percent)) begin
        drive(sent);
        sent++;
      end else begin
        idle();
      end
    end
    @(negedge clk);
    idle();

    // Drain until the reader falls quiet
    quiet = 0;
    while (quiet < 4000) begin
      @(negedge clk);
      quiet = out_valid ? 0 : quiet + 1;
    end

    $display("FIGURE case %s inputs %0d outputs %0d model %0d reader_holds %0d distance %0d..%0d freq 0x%04h lock %0d",
             case_name, in_count, received, out_count, holds, distance_min, distance_max,
             status_freq, status_freq_lock);
    if (received != out_count) begin
      $display("%0d outputs, model gives %0d", received, out_count);
      errors++;
    end
    if (status_freq !== config_words[6][15:0] || status_freq_lock !== config_words[7][0]) begin
      $display("status freq %h lock %b, model %h %b", status_freq, status_freq_lock,
               config_words[6][15:0], config_words[7][0]);
      errors++;
    end
    // The carrier on air, where the case gives it
    freq_signed = int'($signed(status_freq));
    if (freq_tol >= 0 && (freq_signed < freq_expect - freq_tol || freq_signed > freq_expect + freq_tol)) begin
      $display("status freq %0d, carrier on air %0d +- %0d", freq_signed, freq_expect, freq_tol);
      errors++;
    end
    if (unlocks < min_unlocks) begin
      $display("frequency lock fell %0d times, at least %0d expected", unlocks, min_unlocks);
      errors++;
    end
    if (max_unlocks >= 0 && unlocks > max_unlocks) begin
      $display("frequency lock fell %0d times, at most %0d expected", unlocks, max_unlocks);
      errors++;
    end
    if (holds < min_holds) begin
      $display("reader held %0d cycles, at least %0d expected", holds, min_holds);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS carrier_recovery %s", case_name);
    end else begin
      $error("BENCH FAIL carrier_recovery %s: %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
