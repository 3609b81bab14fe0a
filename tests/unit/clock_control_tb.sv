// ----------------------------------------------------------------------------
// clock_control_tb.sv  Stop, restart and reset sequences of three domains
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb;

  localparam real ADC_HALF  = 5.263;
  localparam real DSP_HALF  = 5.000;
  localparam real DEC_HALF  = 4.5455;
  localparam real PCLK_HALF = 10.0;

  // Gated edges with the domain reset still asserted after a restart
  localparam int RESTART_RESET_EDGES = 9;
  localparam int ACCEPT_LIMIT        = 32;

  // Minimum pin reset lengths, 10 cycles of the domain's own clock
  localparam real ADC_RESET_NS = 105.3;
  localparam real DSP_RESET_NS = 100.0;
  localparam real DEC_RESET_NS = 91.0;

  logic        adc_clk = 1'b0;
  logic        dsp_clk = 1'b0;
  logic        dec_clk = 1'b0;
  logic        pclk    = 1'b0;
  logic [2:0]  source_on;
  logic        adc_rst_n;
  logic        dsp_rst_n;
  logic        dec_rst_n;
  logic        test_mode;
  logic [2:0]  stop_req;

  logic [39:0] adc_data;
  logic        sym_ready;
  int          ready_percent;
  logic [31:0] sym_data;
  logic        sym_first;
  logic        sym_valid;

  // Clock control
  logic        adc_gclk;
  logic        adc_quiet;
  logic        adc_stopped;
  logic        adc_ack;
  logic        adc_freeze;
  logic        adc_clear;
  logic        dsp_gclk;
  logic        dsp_quiet;
  logic        dsp_stopped;
  logic [1:0]  dsp_ack;
  logic [1:0]  dsp_freeze;
  logic [1:0]  dsp_clear;
  logic        dec_gclk;
  logic        dec_pin_rst_n;
  logic        dec_pin_released;
  logic        dec_quiet;
  logic        dec_stopped;
  logic        dec_ack;
  logic        dec_freeze;
  logic        dec_clear;

  // Crossing data
  logic        sample_push_valid;
  logic [39:0] sample_push_data;
  logic        sample_pop_valid;
  logic        sample_pop_ready;
  logic [39:0] sample_pop_data;
  logic        symbol_push_ready;
  logic        symbol_pop_valid;
  logic        symbol_pop_ready;
  logic [32:0] symbol_pop_data;

  int          errors;
  string       scenario = "power-on";
  bit          armed = 1'b0;
  bit          short_pulses = 1'b0;
  int          accepted_words;
  int          stop_events [3];
  int          max_stop_cycles [3];
  int          max_accept_cycles [3];

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A stopped source finishes its high phase and rests low
  initial begin
    #($urandom_range(0, 10000) * 1ps);
    forever begin
      #(ADC_HALF * 1ns);
      if (source_on[0] || adc_clk) adc_clk = ~adc_clk;
    end
  end

  initial begin
    #($urandom_range(0, 10000) * 1ps);
    forever begin
      #(DSP_HALF * 1ns);
      if (source_on[1] || dsp_clk) dsp_clk = ~dsp_clk;
    end
  end

  initial begin
    #($urandom_range(0, 10000) * 1ps);
    forever begin
      #(DEC_HALF * 1ns);
      if (source_on[2] || dec_clk) dec_clk = ~dec_clk;
    end
  end

  initial begin
    #($urandom_range(0, 20000) * 1ps);
    forever #(PCLK_HALF * 1ns) pclk = ~pclk;
  end

  // ==========================================================================
  // Design under test, wired as at the top level
  // ==========================================================================

  clock_control #(.PEERS(1)) u_adc_control (
    .clk          (adc_clk),
    .rst_pin_n    (adc_rst_n),
    .test_mode    (test_mode),
    .stop_req     (stop_req[0]),
    .gclk         (adc_gclk),
    .rst_n_out    (),
    .pin_rst_n    (),
    .pin_released (),
    .side_freeze  (adc_freeze),
    .side_clear   (adc_clear),
    .quiet        (adc_quiet),
    .stopped      (adc_stopped),
    .in_reset     (),
    .ack          (adc_ack),
    .peer_quiet   (dsp_quiet),
    .peer_stopped (dsp_stopped),
    .peer_ack     (dsp_ack[0]),
    .peer_rst_n   (dsp_rst_n)
  );

  clock_control #(.PEERS(2)) u_dsp_control (
    .clk          (dsp_clk),
    .rst_pin_n    (dsp_rst_n),
    .test_mode    (test_mode),
    .stop_req     (stop_req[1]),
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
    .peer_quiet   ({dec_quiet, adc_quiet}),
    .peer_stopped ({dec_stopped, adc_stopped}),
    .peer_ack     ({dec_ack, adc_ack}),
    .peer_rst_n   ({dec_rst_n, adc_rst_n})
  );

  clock_control #(.PEERS(1)) u_dec_control (
    .clk          (dec_clk),
    .rst_pin_n    (dec_rst_n),
    .test_mode    (test_mode),
    .stop_req     (stop_req[2]),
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
    .peer_ack     (dsp_ack[1]),
    .peer_rst_n   (dsp_rst_n)
  );

  adc_capture u_adc_capture (
    .clk            (adc_gclk),
    .capture_enable (!adc_freeze),
    .adc_data       (adc_data),
    .push_valid     (sample_push_valid),
    .push_data      (sample_push_data)
  );

  cdc_fifo #(.WIDTH(40)) u_sample_fifo (
    .wclk       (adc_gclk),
    .wfreeze    (adc_freeze),
    .wclear     (adc_clear),
    .push_valid (sample_push_valid),
    .push_ready (),
    .wdata      (sample_push_data),
    .rclk       (dsp_gclk),
    .rfreeze    (dsp_freeze[0]),
    .rclear     (dsp_clear[0]),
    .pop_valid  (sample_pop_valid),
    .pop_ready  (sample_pop_ready),
    .rdata      (sample_pop_data),
    .scan_en    (1'b0)
  );

  // The dsp chain is a straight relay from one FIFO to the other
  assign sample_pop_ready = symbol_push_ready;

  cdc_fifo #(.WIDTH(33)) u_symbol_fifo (
    .wclk       (dsp_gclk),
    .wfreeze    (dsp_freeze[1]),
    .wclear     (dsp_clear[1]),
    .push_valid (sample_pop_valid),
    .push_ready (symbol_push_ready),
    .wdata      (sample_pop_data[32:0]),
    .rclk       (dec_gclk),
    .rfreeze    (dec_freeze),
    .rclear     (dec_clear),
    .pop_valid  (symbol_pop_valid),
    .pop_ready  (symbol_pop_ready),
    .rdata      (symbol_pop_data),
    .scan_en    (1'b0)
  );

  decoder_link u_decoder_link (
    .clk          (dec_clk),
    .pin_rst_n    (dec_pin_rst_n),
    .pin_released (dec_pin_released),
    .fifo_valid   (symbol_pop_valid),
    .fifo_data    (symbol_pop_data),
    .fifo_ready   (symbol_pop_ready),
    .sym_data     (sym_data),
    .sym_first    (sym_first),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready)
  );

  // ==========================================================================
  // Stimulus at the edges
  // ==========================================================================

  // Every sample word is unique, so a repeat or a stale word shows
  always @(negedge adc_clk) begin
    adc_data <= adc_data + 1'b1;
  end

  always @(negedge dec_clk) begin
    sym_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // ==========================================================================
  // Scoreboards
  // ==========================================================================

  logic [39:0] sample_expected [$];
  logic [32:0] symbol_expected [$];
  logic [32:0] link_expected [$];
  logic [32:0] last_accepted;
  logic        link_held;
  logic [32:0] link_held_word;

  always @(posedge adc_gclk) begin
    if (u_sample_fifo.push) begin
      sample_expected.push_back(u_sample_fifo.wdata);
    end
    if (u_sample_fifo.wclear) begin
      sample_expected.delete();
    end
  end

  always @(posedge dsp_gclk) begin
    if (u_sample_fifo.pop && armed) begin
      if (sample_expected.size() == 0) begin
        $error("sample FIFO popped %h with nothing pushed", u_sample_fifo.rdata);
        errors++;
      end else begin
        if (u_sample_fifo.rdata !== sample_expected[0]) begin
          $error("sample FIFO popped %h, expected %h", u_sample_fifo.rdata, sample_expected[0]);
          errors++;
        end
        void'(sample_expected.pop_front());
      end
    end
    if (u_sample_fifo.rclear) begin
      sample_expected.delete();
    end
    if (u_symbol_fifo.push) begin
      symbol_expected.push_back(u_symbol_fifo.wdata);
    end
    if (u_symbol_fifo.wclear) begin
      symbol_expected.delete();
    end
  end

  always @(posedge dec_gclk) begin
    if (u_symbol_fifo.pop && armed) begin
      if (symbol_expected.size() == 0) begin
        $error("symbol FIFO popped %h with nothing pushed", u_symbol_fifo.rdata);
        errors++;
      end else begin
        if (u_symbol_fifo.rdata !== symbol_expected[0]) begin
          $error("symbol FIFO popped %h, expected %h", u_symbol_fifo.rdata, symbol_expected[0]);
          errors++;
        end
        void'(symbol_expected.pop_front());
      end
    end
    if (u_symbol_fifo.rclear) begin
      symbol_expected.delete();
    end
  end

  // Link words: each popped word leaves once, in order, and is never withdrawn
  always @(posedge dec_clk) begin
    if (link_held && dec_pin_rst_n && armed && !test_mode) begin
      if (!sym_valid || {sym_first, sym_data} !== link_held_word) begin
        $error("link word %h withdrawn or changed before it was accepted (%s)", link_held_word, scenario);
        errors++;
      end
    end
    if (sym_valid && sym_ready && armed) begin
      accepted_words++;
      if (link_expected.size() == 0 || {sym_first, sym_data} !== link_expected[0]) begin
        $error("link word %h was not the next popped word %h (%s)", {sym_first, sym_data}, link_expected.size() ? link_expected[0] : 33'h0, scenario);
        errors++;
      end else begin
        void'(link_expected.pop_front());
      end
      if ({sym_first, sym_data} <= last_accepted && last_accepted != '1) begin
        $error("link word %h repeats or goes back after %h", {sym_first, sym_data}, last_accepted);
        errors++;
      end
      last_accepted = {sym_first, sym_data};
    end else if (!dec_pin_rst_n && u_decoder_link.loaded && sym_ready && link_expected.size() != 0) begin
      // A word is given up, never offered, when the decoder is ready in a pin reset
      void'(link_expected.pop_front());
    end
    if (!dec_pin_released) begin
      link_expected.delete();
    end
    if (u_symbol_fifo.pop && dec_pin_released) begin
      link_expected.push_back(u_symbol_fifo.rdata);
    end
    link_held      = sym_valid && !sym_ready;
    link_held_word = {sym_first, sym_data};
  end

  // ==========================================================================
  // Sequence checks
  // ==========================================================================

  // Peers, and for dec the adc that feeds the chain, are running
  function automatic bit peers_running(input int domain);
    case (domain)
      0: return !dsp_stopped && !dsp_quiet && dsp_rst_n;
      1: return !adc_stopped && !adc_quiet && adc_rst_n && !dec_stopped && !dec_quiet && dec_rst_n;
      default: return !dsp_stopped && !dsp_quiet && dsp_rst_n && !adc_stopped && !adc_quiet && adc_rst_n;
    endcase
  endfunction

  function automatic bit domain_pointers_zero(input int domain);
    case (domain)
      0: return u_sample_fifo.wptr_bin == 0 && u_sample_fifo.rptr_bin == 0;
      1: return u_sample_fifo.wptr_bin == 0 && u_sample_fifo.rptr_bin == 0 &&
                u_symbol_fifo.wptr_bin == 0 && u_symbol_fifo.rptr_bin == 0;
      default: return u_symbol_fifo.wptr_bin == 0 && u_symbol_fifo.rptr_bin == 0;
    endcase
  endfunction

  function automatic logic domain_quiet(input int domain);
    case (domain)
      0: return adc_quiet;
      1: return dsp_quiet;
      default: return dec_quiet;
    endcase
  endfunction

  // Every FIFO of a released domain accepts a word within 32 of its cycles,
  // unless a new request or a peer stops it first
  task automatic watch_accept(input int domain);
    bit sample_seen;
    bit symbol_seen;
    if (!domain_pointers_zero(domain)) begin
      $error("domain %0d released with a FIFO not empty", domain);
      errors++;
    end
    if (!peers_running(domain)) return;
    sample_seen = domain == 2;
    symbol_seen = domain == 0;
    for (int cycle = 0; cycle < ACCEPT_LIMIT; cycle++) begin
      case (domain)
        0: @(posedge adc_clk);
        1: @(posedge dsp_clk);
        default: @(posedge dec_clk);
      endcase
      if (!peers_running(domain) || domain_quiet(domain)) return;
      sample_seen |= u_sample_fifo.push;
      symbol_seen |= u_symbol_fifo.push;
      if (sample_seen && symbol_seen) begin
        if (cycle + 1 > max_accept_cycles[domain]) max_accept_cycles[domain] = cycle + 1;
        break;
      end
    end
    if (!sample_seen || !symbol_seen) begin
      $error("domain %0d: a FIFO accepted nothing within %0d cycles of release (%s)", domain, ACCEPT_LIMIT, scenario);
      errors++;
    end
  endtask

  always @(posedge u_adc_control.rst_n_out) if (armed && !test_mode) watch_accept(0);
  always @(posedge u_dsp_control.rst_n_out) if (armed && !test_mode) watch_accept(1);
  always @(posedge u_dec_control.rst_n_out) if (armed && !test_mode) watch_accept(2);

  // The gate closes only after the domain's own FIFO sides are cleared. A pin
  // pulse too short for the pin sequence leaves that to the restart.
  always @(posedge adc_stopped) begin
    if (armed && !short_pulses && u_sample_fifo.wptr_bin !== 0) begin
      $error("adc stopped with its write pointer at %0d", u_sample_fifo.wptr_bin);
      errors++;
    end
  end

  always @(posedge dsp_stopped) begin
    if (armed && !short_pulses && (u_sample_fifo.rptr_bin !== 0 || u_symbol_fifo.wptr_bin !== 0)) begin
      $error("dsp stopped with a FIFO pointer not cleared");
      errors++;
    end
  end

  always @(posedge dec_stopped) begin
    if (armed && !short_pulses && u_symbol_fifo.rptr_bin !== 0) begin
      $error("dec stopped with its read pointer at %0d", u_symbol_fifo.rptr_bin);
      errors++;
    end
  end

  // ==========================================================================
  // Sequence tasks
  // ==========================================================================

  function automatic logic domain_stopped(input int domain);
    case (domain)
      0: return adc_stopped;
      1: return dsp_stopped;
      default: return dec_stopped;
    endcase
  endfunction

  function automatic logic [2:0] domain_state(input int domain);
    case (domain)
      0: return u_adc_control.state;
      1: return u_dsp_control.state;
      default: return u_dec_control.state;
    endcase
  endfunction

  function automatic logic domain_gclk(input int domain);
    case (domain)
      0: return adc_gclk;
      1: return dsp_gclk;
      default: return dec_gclk;
    endcase
  endfunction

  function automatic logic domain_reset(input int domain);
    case (domain)
      0: return u_adc_control.rst_n_out;
      1: return u_dsp_control.rst_n_out;
      default: return u_dec_control.rst_n_out;
    endcase
  endfunction

  task automatic domain_cycles(input int domain, input int cycles);
    repeat (cycles) begin
      case (domain)
        0: @(posedge adc_clk);
        1: @(posedge dsp_clk);
        default: @(posedge dec_clk);
      endcase
    end
  endtask

  task automatic gated_edge(input int domain);
    case (domain)
      0: @(posedge adc_gclk);
      1: @(posedge dsp_gclk);
      default: @(posedge dec_gclk);
    endcase
  endtask

  task automatic set_request(input int domain, input logic value);
    @(posedge pclk);
    #1ns;
    stop_req[domain] = value;
  endtask

  task automatic pulse_pin(input int domain, input real length_ns);
    case (domain)
      0: adc_rst_n = 1'b0;
      1: dsp_rst_n = 1'b0;
      default: dec_rst_n = 1'b0;
    endcase
    #(length_ns * 1ns);
    case (domain)
      0: adc_rst_n = 1'b1;
      1: dsp_rst_n = 1'b1;
      default: dec_rst_n = 1'b1;
    endcase
  endtask

  function automatic real reset_length(input int domain);
    case (domain)
      0: return ADC_RESET_NS;
      1: return DSP_RESET_NS;
      default: return DEC_RESET_NS;
    endcase
  endfunction

  // Wait for stopped, counting the domain's own cycles from the request
  task automatic wait_stopped(input int domain, input int limit);
    int cycles;
    cycles = 0;
    while (!domain_stopped(domain) && cycles < limit) begin
      domain_cycles(domain, 1);
      cycles++;
    end
    if (!domain_stopped(domain)) begin
      $error("domain %0d did not stop within %0d cycles", domain, limit);
      errors++;
    end else if (cycles > max_stop_cycles[domain]) begin
      max_stop_cycles[domain] = cycles;
    end
  endtask

  // A request that met a restart in progress stops the domain once more
  task automatic wait_held_stopped(input int domain);
    int cycles;
    cycles = 0;
    while (domain_state(domain) != 3'd1 && cycles < 200) begin
      domain_cycles(domain, 1);
      cycles++;
    end
    if (domain_state(domain) != 3'd1) begin
      $error("domain %0d did not settle in the stopped state (%s)", domain, scenario);
      errors++;
    end
  endtask

  // Clear the request and check the gate and the reset stretch
  task automatic restart(input int domain);
    int reset_edges;
    set_request(domain, 1'b0);
    reset_edges = 0;
    fork
      begin
        do begin
          gated_edge(domain);
          if (!domain_reset(domain)) reset_edges++;
        end while (!domain_reset(domain));
      end
      begin
        domain_cycles(domain, 60);
      end
    join_any
    disable fork;
    if (reset_edges != RESTART_RESET_EDGES) begin
      $error("domain %0d held its reset for %0d gated edges, expected %0d (%s)",
             domain, reset_edges, RESTART_RESET_EDGES, scenario);
      errors++;
    end
    while (domain_stopped(domain)) domain_cycles(domain, 1);
    repeat (3) @(posedge pclk);
  endtask

  // Count gated edges over a number of ungated cycles
  task automatic expect_gate_closed(input int domain, input int cycles);
    int edges;
    edges = 0;
    fork
      forever begin
        gated_edge(domain);
        edges++;
      end
      domain_cycles(domain, cycles);
    join_any
    disable fork;
    if (edges != 0) begin
      $error("domain %0d gate passed %0d edges while stopped", domain, edges);
      errors++;
    end
  endtask

  task automatic stop_and_restart(input int domain, input bit source_off, input bit pin_while_off);
    set_request(domain, 1'b1);
    wait_stopped(domain, 200);
    stop_events[domain]++;
    expect_gate_closed(domain, $urandom_range(3, 20));
    if (domain_reset(domain) !== 1'b0) begin
      $error("domain %0d stopped with its reset released", domain);
      errors++;
    end
    if (source_off) begin
      source_on[domain] = 1'b0;
      #($urandom_range(50, 400) * 1ns);
      if (pin_while_off) begin
        pulse_pin(domain, $urandom_range(5, 60));
        #($urandom_range(5, 100) * 1ns);
      end
      source_on[domain] = 1'b1;
      // The pin pulse must not reopen the gate or skip the stretch
      expect_gate_closed(domain, 30);
      if (!domain_stopped(domain)) begin
        $error("domain %0d left stopped after its source returned", domain);
        errors++;
      end
    end
    restart(domain);
  endtask

  task automatic settle(input int low, input int high);
    #($urandom_range(low, high) * 1ns);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  initial begin
    int domain;
    int other;

    errors          = 0;
    accepted_words  = 0;
    last_accepted   = '1;
    link_held       = 1'b0;
    max_stop_cycles = '{0, 0, 0};
    max_accept_cycles = '{0, 0, 0};
    stop_events     = '{0, 0, 0};
    source_on       = 3'b111;
    adc_rst_n       = 1'b0;
    dsp_rst_n       = 1'b0;
    dec_rst_n       = 1'b0;
    test_mode       = 1'b0;
    stop_req        = 3'b000;
    adc_data        = '0;
    ready_percent   = 70;

    // Power-on, pins released in random order. Checks start once the pins
    // are seen, since a two-state start can show edges at time zero.
    #100ns;
    armed = 1'b1;
    settle(50, 150);
    adc_rst_n = 1'b1;
    settle(0, 60);
    dec_rst_n = 1'b1;
    settle(0, 60);
    dsp_rst_n = 1'b1;
    settle(600, 800);
    if (accepted_words == 0) begin
      $error("no link words after power-on");
      errors++;
    end

    // Stop and restart each domain, sometimes with the source off
    scenario = "stop and restart";
    for (int round = 0; round < 6; round++) begin
      for (domain = 0; domain < 3; domain++) begin
        stop_and_restart(domain, round % 3 != 0, round % 3 == 2);
        settle(100, 400);
      end
    end

    // Request cleared at each step of the sequence
    scenario = "request cleared at each step";
    for (int delay = 1; delay <= 12; delay++) begin
      for (domain = 0; domain < 3; domain++) begin
        set_request(domain, 1'b1);
        repeat (delay) @(posedge pclk);
        set_request(domain, 1'b0);
        if (domain_stopped(domain)) stop_events[domain]++;
        domain_cycles(domain, 40);
        while (domain_stopped(domain)) domain_cycles(domain, 1);
        repeat (3) @(posedge pclk);
        settle(50, 300);
      end
    end

    // Set, clear and set 40 ns apart
    scenario = "set, clear and set";
    for (domain = 0; domain < 3; domain++) begin
      set_request(domain, 1'b1);
      #40ns;
      stop_req[domain] = 1'b0;
      #40ns;
      stop_req[domain] = 1'b1;
      wait_stopped(domain, 200);
      stop_events[domain]++;
      restart(domain);
      settle(100, 300);
    end

    // Stop with a peer held in reset, and with sym_ready low
    scenario = "peer in reset";
    for (other = 0; other < 3; other += 2) begin
      if (other == 0) adc_rst_n = 1'b0;
      else dec_rst_n = 1'b0;
      settle(100, 200);
      stop_and_restart(1, 1'b0, 1'b0);
      settle(100, 200);
      if (other == 0) adc_rst_n = 1'b1;
      else dec_rst_n = 1'b1;
      settle(300, 500);
    end
    dsp_rst_n = 1'b0;
    settle(100, 200);
    stop_and_restart(0, 1'b0, 1'b0);
    stop_and_restart(2, 1'b0, 1'b0);
    dsp_rst_n = 1'b1;
    settle(300, 500);
    ready_percent = 0;
    settle(200, 300);
    stop_and_restart(2, 1'b0, 1'b0);
    stop_and_restart(1, 1'b0, 1'b0);
    ready_percent = 70;
    settle(300, 500);

    // Stop while a peer is stopped with its source off
    scenario = "peer stopped, source off";
    for (int round = 0; round < 2; round++) begin
      other = round == 0 ? 0 : 2;
      set_request(other, 1'b1);
      wait_stopped(other, 200);
      stop_events[other]++;
      source_on[other] = 1'b0;
      settle(50, 100);
      stop_and_restart(1, 1'b0, 1'b0);
      settle(50, 100);
      source_on[other] = 1'b1;
      restart(other);
      settle(300, 500);
    end

    // Request dropped after the acknowledge and raised again 40 ns later
    scenario = "request raised again";
    for (int delay = 3; delay <= 8; delay++) begin
      for (domain = 0; domain < 3; domain++) begin
        set_request(domain, 1'b1);
        repeat (delay) @(posedge pclk);
        set_request(domain, 1'b0);
        #40ns;
        stop_req[domain] = 1'b1;
        wait_held_stopped(domain);
        restart(domain);
        stop_events[domain]++;
        settle(50, 300);
      end
    end

    // Two and three domains stopped at once
    scenario = "several stopped";
    fork
      stop_and_restart(0, 1'b0, 1'b0);
      stop_and_restart(1, 1'b1, 1'b0);
    join
    settle(200, 400);
    fork
      stop_and_restart(0, 1'b1, 1'b1);
      stop_and_restart(1, 1'b0, 1'b0);
      stop_and_restart(2, 1'b1, 1'b0);
    join
    settle(300, 500);

    // Each reset alone at its minimum length, in mid-traffic
    scenario = "reset alone";
    for (int round = 0; round < 8; round++) begin
      for (domain = 0; domain < 3; domain++) begin
        pulse_pin(domain, reset_length(domain));
        settle(400, 700);
      end
    end

    // All resets together at minimum length, from random phases
    scenario = "resets together";
    for (int round = 0; round < 4; round++) begin
      fork
        begin settle(0, 20); pulse_pin(0, ADC_RESET_NS); end
        begin settle(0, 20); pulse_pin(1, DSP_RESET_NS); end
        begin settle(0, 20); pulse_pin(2, DEC_RESET_NS); end
      join
      settle(500, 800);
    end

    // Pin pulses shorter than the minimum, down to a fraction of a cycle
    scenario = "short pin pulses";
    short_pulses = 1'b1;
    for (int round = 0; round < 6; round++) begin
      for (domain = 0; domain < 3; domain++) begin
        pulse_pin(domain, $urandom_range(2, int'(reset_length(domain)) - 10));
        settle(400, 700);
      end
    end
    short_pulses = 1'b0;

    // A reset of one domain while another is stopping
    scenario = "reset while stopping";
    set_request(1, 1'b1);
    settle(20, 80);
    pulse_pin(2, DEC_RESET_NS);
    wait_stopped(1, 200);
    restart(1);
    settle(400, 600);

    if (accepted_words < 1000) begin
      $error("only %0d link words accepted", accepted_words);
      errors++;
    end

    // A request held through the domain's own pin reset with the source
    // running, as presetn together with that pin leaves it
    scenario = "request held through a pin reset";
    for (domain = 0; domain < 3; domain++) begin
      set_request(domain, 1'b1);
      wait_stopped(domain, 200);
      stop_events[domain]++;
      settle(0, 100);
      pulse_pin(domain, reset_length(domain) + $urandom_range(0, 40));
      expect_gate_closed(domain, 40);
      if (!domain_stopped(domain) || domain_reset(domain) !== 1'b0) begin
        $error("domain %0d left stopped after a pin reset with its request held", domain);
        errors++;
      end
      restart(domain);
      settle(300, 500);
    end

    // Every domain stopped on request, then every pin low while the requests
    // fall, as the power-up reset clears them: every domain comes up running
    scenario = "requests cleared with every pin low";
    for (domain = 0; domain < 3; domain++) set_request(domain, 1'b1);
    for (domain = 0; domain < 3; domain++) wait_stopped(domain, 200);
    adc_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    dec_rst_n = 1'b0;
    settle(0, 40);
    stop_req = 3'b000;
    settle(120, 200);
    dec_rst_n = 1'b1;
    settle(0, 60);
    adc_rst_n = 1'b1;
    settle(0, 60);
    dsp_rst_n = 1'b1;
    settle(400, 500);
    for (domain = 0; domain < 3; domain++) begin
      if (domain_stopped(domain) || domain_reset(domain) !== 1'b1) begin
        $error("domain %0d not running after the requests fell in reset", domain);
        errors++;
      end
    end
    settle(300, 500);

    // Scan shift opens every gate and holds every domain reset off
    scenario = "scan shift";
    test_mode = 1'b1;
    adc_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    dec_rst_n = 1'b0;
    stop_req  = 3'b111;
    #200ns;
    if (!u_adc_control.rst_n_out || !u_dsp_control.rst_n_out || !u_dec_control.rst_n_out) begin
      $error("a domain reset is asserted in scan shift");
      errors++;
    end
    for (domain = 0; domain < 3; domain++) begin
      fork
        gated_edge(domain);
        begin
          domain_cycles(domain, 3);
          $error("domain %0d gate closed in scan shift", domain);
          errors++;
        end
      join_any
      disable fork;
    end

    $display("FIGURE link_words %0d", accepted_words);
    $display("FIGURE stop_events adc %0d dsp %0d dec %0d", stop_events[0], stop_events[1], stop_events[2]);
    $display("FIGURE request_to_stopped_cycles adc %0d dsp %0d dec %0d",
             max_stop_cycles[0], max_stop_cycles[1], max_stop_cycles[2]);
    $display("FIGURE release_to_accept_cycles adc %0d dsp %0d dec %0d",
             max_accept_cycles[0], max_accept_cycles[1], max_accept_cycles[2]);
    if (errors == 0) begin
      $display("BENCH PASS clock_control");
    end else begin
      $display("BENCH FAIL clock_control: %0d errors", errors);
    end
    $finish;
  end

endmodule
