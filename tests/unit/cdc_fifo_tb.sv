// ----------------------------------------------------------------------------
// cdc_fifo_tb.sv  Crossing FIFO order, freeze and clear
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb;

  localparam int WIDTH  = 33;
  localparam int ROUNDS = 40;

  logic             wclk = 1'b0;
  logic             rclk = 1'b0;
  logic             wfreeze;
  logic             wclear;
  logic             push_valid;
  logic             push_ready;
  logic [WIDTH-1:0] wdata;
  logic             rfreeze;
  logic             rclear;
  logic             pop_valid;
  logic             pop_ready;
  logic [WIDTH-1:0] rdata;

  real              whalf;
  real              rhalf;
  int               push_percent;
  int               pop_percent;

  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] next_word;
  logic             advance = 1'b0;
  int               pushes;
  int               pops;
  int               errors;
  int               max_fill;

  cdc_fifo #(.WIDTH(WIDTH)) dut (
    .wclk       (wclk),
    .wfreeze    (wfreeze),
    .wclear     (wclear),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .wdata      (wdata),
    .rclk       (rclk),
    .rfreeze    (rfreeze),
    .rclear     (rclear),
    .pop_valid  (pop_valid),
    .pop_ready  (pop_ready),
    .rdata      (rdata),
    .scan_en    (1'b0)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #($urandom_range(0, 7000) * 1ps);
    forever #(whalf * 1ns) wclk = ~wclk;
  end

  initial begin
    #($urandom_range(0, 7000) * 1ps);
    forever #(rhalf * 1ns) rclk = ~rclk;
  end

  // ==========================================================================
  // Writer and reader
  // ==========================================================================

  always @(posedge wclk) begin
    if (dut.push) begin
      expected.push_back(wdata);
      pushes++;
      advance = 1'b1;
      if (wfreeze) begin
        $error("push accepted while the write side is frozen");
        errors++;
      end
    end
    if (wclear) begin
      expected.delete();
    end
    if (expected.size() > max_fill) begin
      max_fill = expected.size();
    end
  end

  // Stimulus changes on the falling edge, away from the sampling edge
  always @(negedge wclk) begin
    if (advance) begin
      next_word <= next_word + 1'b1;
      advance   = 1'b0;
    end
    push_valid <= $urandom_range(0, 99) < push_percent;
  end

  assign wdata = next_word;

  always @(posedge rclk) begin
    if (dut.pop) begin
      pops++;
      if (rfreeze) begin
        $error("pop accepted while the read side is frozen");
        errors++;
      end
      if (expected.size() == 0) begin
        $error("pop of %h with nothing pushed", rdata);
        errors++;
      end else if (rdata !== expected[0]) begin
        $error("pop of %h, expected %h", rdata, expected[0]);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
    end
    if (rclear) begin
      expected.delete();
    end
  end

  always @(negedge rclk) begin
    pop_ready <= $urandom_range(0, 99) < pop_percent;
  end

  // ==========================================================================
  // Freeze and clear sequences
  // ==========================================================================

  task automatic wait_write(input int cycles);
    repeat (cycles) @(posedge wclk);
  endtask

  task automatic wait_read(input int cycles);
    repeat (cycles) @(posedge rclk);
  endtask

  // Both sides freeze, each clears while the other is frozen, then both open
  task automatic freeze_and_clear(input bit write_first);
    @(negedge wclk) wfreeze <= 1'b1;
    @(negedge rclk) rfreeze <= 1'b1;
    wait_write(3);
    if (write_first) begin
      @(negedge wclk) wclear <= 1'b1;
      @(negedge wclk) wclear <= 1'b0;
      wait_read(2);
      @(negedge rclk) rclear <= 1'b1;
      @(negedge rclk) rclear <= 1'b0;
    end else begin
      @(negedge rclk) rclear <= 1'b1;
      @(negedge rclk) rclear <= 1'b0;
      wait_write(2);
      @(negedge wclk) wclear <= 1'b1;
      @(negedge wclk) wclear <= 1'b0;
    end
    wait_write(3);
    wait_read(3);
    if (dut.pop_valid !== 1'b0 && !rfreeze) begin
      $error("read side not empty after clear");
      errors++;
    end
    @(negedge wclk) wfreeze <= 1'b0;
    @(negedge rclk) rfreeze <= 1'b0;
  endtask

  // One side freezes alone and reopens with pointers unchanged
  task automatic freeze_only(input bit write_side, input int cycles);
    if (write_side) begin
      @(negedge wclk) wfreeze <= 1'b1;
      wait_write(cycles);
      @(negedge wclk) wfreeze <= 1'b0;
    end else begin
      @(negedge rclk) rfreeze <= 1'b1;
      wait_read(cycles);
      @(negedge rclk) rfreeze <= 1'b0;
    end
  endtask

  initial begin
    int seed;
    int pushes_before;
    int pops_before;

    seed         = $urandom;
    whalf        = 4.0 + $urandom_range(0, 2000) / 1000.0;
    rhalf        = 4.0 + $urandom_range(0, 2000) / 1000.0;
    push_percent = 100;
    pop_percent  = 100;
    pushes       = 0;
    pops         = 0;
    errors       = 0;
    max_fill     = 0;
    next_word    = '0;
    push_valid   = 1'b0;
    pop_ready    = 1'b0;

    // Power-on: pointers are unknown until both sides clear with the far side frozen
    wfreeze = 1'b1;
    rfreeze = 1'b1;
    wclear  = 1'b1;
    rclear  = 1'b1;
    wait_write(4);
    wait_read(4);
    @(negedge wclk) wclear <= 1'b0;
    @(negedge rclk) rclear <= 1'b0;
    wait_write(3);
    wait_read(3);
    expected.delete();
    @(negedge wclk) wfreeze <= 1'b0;
    @(negedge rclk) rfreeze <= 1'b0;

    for (int round = 0; round < ROUNDS; round++) begin
      push_percent = $urandom_range(20, 100);
      pop_percent  = $urandom_range(20, 100);
      pushes_before = pushes;
      pops_before   = pops;
      wait_write($urandom_range(40, 120));
      if (pushes == pushes_before || pops == pops_before) begin
        $error("no traffic in round %0d", round);
        errors++;
      end
      case ($urandom_range(0, 3))
        0: freeze_and_clear(1'b1);
        1: freeze_and_clear(1'b0);
        2: freeze_only(1'b1, $urandom_range(1, 30));
        default: freeze_only(1'b0, $urandom_range(1, 30));
      endcase
    end

    // Drain and fill limits
    push_percent = 100;
    pop_percent  = 0;
    wait_write(40);
    if (max_fill != 16) begin
      $error("fill reached %0d words, expected 16", max_fill);
      errors++;
    end
    push_percent = 0;
    pop_percent  = 100;
    wait_read(40);
    if (expected.size() != 0) begin
      $error("%0d words left after draining", expected.size());
      errors++;
    end

    $display("FIGURE pushes %0d", pushes);
    $display("FIGURE pops %0d", pops);
    $display("FIGURE write_half_period_ns %0.3f read_half_period_ns %0.3f", whalf, rhalf);
    if (errors == 0) begin
      $display("BENCH PASS cdc_fifo");
    end else begin
      $display("BENCH FAIL cdc_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule
