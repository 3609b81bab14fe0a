// ----------------------------------------------------------------------------
// decoder_link_tb.sv  Decoder link across stops and resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb;

  localparam real DSP_HALF  = 5.000;
  localparam real DEC_HALF  = 4.5455;
  localparam real PCLK_HALF = 10.0;

  logic        dsp_clk = 1'b0;
  logic        dec_clk = 1'b0;
  logic        pclk    = 1'b0;
  logic        dsp_rst_n;
  logic        dec_rst_n;
  logic [1:0]  stop_req;

  logic        dsp_gclk;
  logic        dsp_quiet;
  logic        dsp_stopped;
  logic        dsp_ack;
  logic        dsp_freeze;
  logic        dsp_clear;
  logic        dec_gclk;
  logic        dec_pin_rst_n;
  logic        dec_pin_released;
  logic        dec_quiet;
  logic        dec_stopped;
  logic        dec_ack;
  logic        dec_freeze;
  logic        dec_clear;

  logic        push_valid;
  logic        push_ready;
  logic [31:0] push_count;
  int          push_percent;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [32:0] fifo_data;
  logic [31:0] sym_data;
  logic        sym_first;
  logic        sym_valid;
  logic        sym_ready;
  int          ready_percent;

  int          errors;
  int          accepted_words;
  int          held_across_stop;
  bit          armed = 1'b0;
  string       scenario = "power-on";

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #($urandom_range(0, 10000) * 1ps);
    forever #(DSP_HALF * 1ns) dsp_clk = ~dsp_clk;
  end

  initial begin
    #($urandom_range(0, 10000) * 1ps);
    forever #(DEC_HALF * 1ns) dec_clk = ~dec_clk;
  end

  initial begin
    #($urandom_range(0, 20000) * 1ps);
    forever #(PCLK_HALF * 1ns) pclk = ~pclk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  clock_control #(.PEERS(1)) u_dsp_control (
    .clk          (dsp_clk),
    .rst_pin_n    (dsp_rst_n),
    .test_mode    (1'b0),
    .stop_req     (stop_req[0]),
    .gclk         (dsp_gclk),
    .rst_n_out    (),
    .pin_rst_n    (),
    .pin_released (),
    .side_freeze  (dsp_freeze),
    .side_clear   (dsp_clear),
    .quiet        (dsp_quiet),
    .stopped      (dsp_stopped),
    .in_reset     (),
    .ack          (dsp_ack),
    .peer_quiet   (dec_quiet),
    .peer_stopped (dec_stopped),
    .peer_ack     (dec_ack),
    .peer_rst_n   (dec_rst_n)
  );

  clock_control #(.PEERS(1)) u_dec_control (
    .clk          (dec_clk),
    .rst_pin_n    (dec_rst_n),
    .test_mode    (1'b0),
    .stop_req     (stop_req[1]),
    .gclk         (dec_gclk),
    .rst_n_out    (),
    .pin_rst_n    (dec_pin_rst_n),
    .pin_released (dec_pin_released),
    .side_freeze  (dec_freeze),
    .side_clear   (dec_clear),
    .quiet        (dec_quiet),
    .stopped      (dec_stopped),
    .in_reset     (),
    .ack          (dec_ack),
    .peer_quiet   (dsp_quiet),
    .peer_stopped (dsp_stopped),
    .peer_ack     (dsp_ack),
    .peer_rst_n   (dsp_rst_n)
  );

  cdc_fifo #(.WIDTH(33)) u_symbol_fifo (
    .wclk       (dsp_gclk),
    .wfreeze    (dsp_freeze),
    .wclear     (dsp_clear),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .wdata      ({push_count[0] ^ push_count[3], push_count}),
    .rclk       (dec_gclk),
    .rfreeze    (dec_freeze),
    .rclear     (dec_clear),
    .pop_valid  (fifo_valid),
    .pop_ready  (fifo_ready),
    .rdata      (fifo_data),
    .scan_en    (1'b0)
  );

  decoder_link u_decoder_link (
    .clk          (dec_clk),
    .pin_rst_n    (dec_pin_rst_n),
    .pin_released (dec_pin_released),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_ready   (fifo_ready),
    .sym_data     (sym_data),
    .sym_first    (sym_first),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready)
  );

  // ==========================================================================
  // Writer and decoder
  // ==========================================================================

  // Valid/ready writer: a word stays offered until the FIFO takes it
  always @(negedge dsp_clk) begin
    if (u_symbol_fifo.push) begin
      push_count <= push_count + 1'b1;
    end
    if (!push_valid || u_symbol_fifo.push) begin
      push_valid <= $urandom_range(0, 99) < push_percent;
    end
  end

  always @(negedge dec_clk) begin
    sym_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // ==========================================================================
  // Link checks
  // ==========================================================================

  logic        held;
  logic [32:0] held_word;
  logic [31:0] last_accepted;
  bit          gap_on_load;
  bit          word_after_gap;
  bit          any_accepted;

  always @(posedge dec_clk) begin
    if (armed) begin
      // A pending word is withdrawn or changed only by the pin reset
      if (held && dec_pin_rst_n && (!sym_valid || {sym_first, sym_data} !== held_word)) begin
        $error("pending word %h withdrawn or changed (%s)", held_word, scenario);
        errors++;
      end

      if (sym_valid && !dec_pin_rst_n) begin
        $error("sym_valid high in dec pin reset (%s)", scenario);
        errors++;
      end

      // Nothing new is loaded after quiet or while stopped. A word loaded in
      // the first cycles of a pin reset is never offered and is then cleared.
      if (u_decoder_link.load && (dec_quiet || dec_stopped)) begin
        $error("word loaded after quiet or while stopped (%s)", scenario);
        errors++;
      end

      if (sym_valid && sym_ready) begin
        accepted_words++;
        if (sym_first !== (sym_data[0] ^ sym_data[3])) begin
          $error("word %h carries a wrong first flag (%s)", sym_data, scenario);
          errors++;
        end
        if (any_accepted && sym_data <= last_accepted) begin
          $error("word %h repeats or goes back after %h (%s)", sym_data, last_accepted, scenario);
          errors++;
        end else if (any_accepted && sym_data != last_accepted + 1 && !word_after_gap) begin
          $error("word %h skips after %h with no clear between (%s)", sym_data, last_accepted, scenario);
          errors++;
        end
        last_accepted = sym_data;
        any_accepted  = 1'b1;
      end
    end

    // Words lost in a clear show as a gap before the next word loaded
    if (u_decoder_link.load) begin
      word_after_gap = gap_on_load;
      gap_on_load    = 1'b0;
    end
    if (dec_clear || !dec_pin_released) begin
      gap_on_load = 1'b1;
    end
    held      = sym_valid && !sym_ready;
    held_word = {sym_first, sym_data};
  end

  always @(posedge dsp_gclk) begin
    if (dsp_clear) begin
      gap_on_load = 1'b1;
    end
  end

  // ==========================================================================
  // Sequence tasks
  // ==========================================================================

  task automatic set_request(input int domain, input logic value);
    @(posedge pclk);
    #1ns;
    stop_req[domain] = value;
  endtask

  task automatic wait_level(ref logic level, input logic value, input int limit_ns);
    int waited;
    waited = 0;
    while (level !== value && waited < limit_ns) begin
      #1ns;
      waited++;
    end
    if (level !== value) begin
      $error("level did not reach %b within %0d ns (%s)", value, limit_ns, scenario);
      errors++;
    end
  endtask

  task automatic wait_word_pending();
    int waited;
    waited = 0;
    while (!sym_valid && waited < 100) begin
      @(posedge dec_clk);
      waited++;
    end
    if (!sym_valid) begin
      $error("no word pending (%s)", scenario);
      errors++;
    end
  endtask

  task automatic settle(input int low, input int high);
    #($urandom_range(low, high) * 1ns);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  initial begin
    logic [32:0] pending;

    errors           = 0;
    accepted_words   = 0;
    held_across_stop = 0;
    held             = 1'b0;
    gap_on_load      = 1'b1;
    word_after_gap   = 1'b1;
    any_accepted     = 1'b0;
    push_count       = '0;
    push_valid       = 1'b0;
    push_percent     = 80;
    ready_percent    = 60;
    dsp_rst_n        = 1'b0;
    dec_rst_n        = 1'b0;
    stop_req         = 2'b00;

    #100ns;
    armed = 1'b1;
    settle(50, 150);
    dsp_rst_n = 1'b1;
    settle(0, 50);
    dec_rst_n = 1'b1;
    settle(800, 1000);

    for (int round = 0; round < 10; round++) begin
      // dec stop with sym_ready low: the pending word is held across it
      scenario = "dec stop, ready low";
      ready_percent = 0;
      repeat (2) @(posedge dec_clk);
      wait_word_pending();
      pending = {sym_first, sym_data};
      set_request(1, 1'b1);
      wait_level(dec_stopped, 1'b1, 1000);
      settle(50, 300);
      if (!sym_valid || {sym_first, sym_data} !== pending) begin
        $error("pending word lost during the dec stop");
        errors++;
      end else begin
        held_across_stop++;
      end

      // Accepted while stopped on some rounds, after the restart on others
      if (round % 2 == 1) begin
        ready_percent = 100;
        settle(30, 60);
        if (sym_valid) begin
          $error("new word offered while dec is stopped");
          errors++;
        end
        ready_percent = 0;
      end
      set_request(1, 1'b0);
      wait_level(dec_stopped, 1'b0, 1000);
      ready_percent = 60;
      settle(300, 600);

      // dsp stop with sym_ready low completes
      scenario = "dsp stop, ready low";
      ready_percent = 0;
      settle(100, 200);
      set_request(0, 1'b1);
      wait_level(dsp_stopped, 1'b1, 1000);
      settle(50, 200);
      set_request(0, 1'b0);
      wait_level(dsp_stopped, 1'b0, 1000);
      ready_percent = 60;
      settle(300, 600);

      // dec pin reset with a word pending withdraws it at once
      scenario = "dec pin reset";
      ready_percent = 0;
      repeat (2) @(posedge dec_clk);
      wait_word_pending();
      #($urandom_range(0, 9000) * 1ps);
      dec_rst_n = 1'b0;
      #1ns;
      if (sym_valid) begin
        $error("sym_valid still high after the dec pin fell");
        errors++;
      end
      ready_percent = 100;
      #91ns;
      dec_rst_n = 1'b1;
      ready_percent = 60;
      settle(400, 700);

      // dsp pin reset in mid-traffic
      scenario = "dsp pin reset";
      settle(0, 50);
      dsp_rst_n = 1'b0;
      #100ns;
      dsp_rst_n = 1'b1;
      settle(400, 700);
    end

    if (accepted_words < 500) begin
      $error("only %0d words accepted", accepted_words);
      errors++;
    end

    $display("FIGURE link_words %0d", accepted_words);
    $display("FIGURE held_across_stop %0d", held_across_stop);
    if (errors == 0) begin
      $display("BENCH PASS decoder_link");
    end else begin
      $display("BENCH FAIL decoder_link: %0d errors", errors);
    end
    $finish;
  end

endmodule
