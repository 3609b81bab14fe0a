// ----------------------------------------------------------------------------
// output_buffer_tb.sv  Output buffer against the model, cycle by cycle
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb;

  localparam int MAX_CYCLES = 65536;
  localparam string CASES   = "tests/cases/unit/output_buffer";

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid;
  logic [15:0] in_data;
  logic        in_first;
  logic        push;
  logic [32:0] push_data;
  logic        push_ready;
  logic        push_clear;
  logic [15:0] status_dropped;

  logic [20:0] stimulus [MAX_CYCLES];
  logic [50:0] expected [MAX_CYCLES];
  logic [31:0] cycles   [1];

  int errors;
  int words;
  int frames;
  int conflicts;
  int queue_high;
  int dropped_high;
  int resets;
  int discarded;

  always #5 clk = ~clk;

  output_buffer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_first       (in_first),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .push           (push),
    .push_data      (push_data),
    .push_ready     (push_ready),
    .push_clear     (push_clear),
    .status_dropped (status_dropped)
  );

  // Coverage of a write held back by a read in its macro
  always @(posedge clk) begin
    if (rst_n && dut.alloc_ptr != dut.write_ptr && !dut.write_go) begin
      conflicts++;
    end
    if (rst_n && dut.queue_count > 3'(queue_high)) begin
      queue_high = int'(dut.queue_count);
    end
    if (rst_n && dut.queue_valid && dut.discard) begin
      discarded++;
    end
  end

  initial begin
    logic [50:0] want;
    logic        hold_reset;

    $readmemh({CASES, "/stimulus.hex"}, stimulus);
    $readmemh({CASES, "/expected.hex"}, expected);
    $readmemh({CASES, "/cycles.hex"}, cycles);
    errors = 0;
    words = 0;
    frames = 0;
    conflicts = 0;
    queue_high = 0;
    dropped_high = 0;
    resets = 0;
    discarded = 0;

    in_valid   = 1'b0;
    in_data    = 16'd0;
    in_first   = 1'b0;
    push_ready = 1'b0;
    push_clear = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Drive on the falling edge, check ahead of the rising edge
    for (int cycle = 0; cycle < int'(cycles[0]); cycle++) begin
      {push_clear, hold_reset, push_ready, in_first, in_valid, in_data} = stimulus[cycle];
      rst_n = !hold_reset;
      resets += int'(hold_reset);
      #1;
      want = expected[cycle];
      if (int'(status_dropped) > dropped_high) begin
        dropped_high = int'(status_dropped);
      end

      // Reset cycles are not compared, the model restarts after them
      if (want[50] && (push !== want[33] || status_dropped !== want[49:34] ||
          (want[33] && push_data !== want[32:0]))) begin
        if (errors < 10) begin
          $display("cycle %0d: push %b data %h dropped %0d, model push %b data %h dropped %0d",
                   cycle, push, push_data, status_dropped, want[33], want[32:0], want[49:34]);
        end
        errors++;
      end
      if (push && push_ready && rst_n) begin
        words++;
        if (push_data[32]) begin
          frames++;
        end
      end
      @(negedge clk);
    end

    $display("FIGURE cycles %0d words %0d frames %0d dropped %0d write_waits %0d queue_high %0d reset_cycles %0d discarded %0d",
             cycles[0], words, frames, dropped_high, conflicts, queue_high, resets, discarded);
    if (conflicts == 0) begin
      $display("no write waited on a read in its macro");
      errors++;
    end
    if (dropped_high == 0) begin
      $display("no frame was dropped");
      errors++;
    end
    if (discarded == 0) begin
      $display("no word was discarded after a clear");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS output_buffer");
    end else begin
      $error("BENCH FAIL output_buffer: %0d errors", errors);
    end
    $finish;
  end

endmodule
