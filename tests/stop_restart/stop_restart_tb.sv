// ----------------------------------------------------------------------------
// stop_restart_tb.sv  Clock stop and restart acceptance test
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module stop_restart_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int  EVENTS_PER_CLOCK = 20;
  localparam int  CYCLE_LIMIT      = 50000;
  localparam int  ACCEPT_LIMIT     = 32;
  localparam int  STIMULUS_MAX     = 131072;
  localparam real ADC_PERIOD_NS    = 10.526;
  localparam real DSP_PERIOD_NS    = 10.0;
  localparam real DEC_PERIOD_NS    = 9.091;
  localparam real PCLK_PERIOD_NS   = 20.0;

  localparam logic [11:0] REG_STOP_REQ    = 12'h030;
  localparam logic [11:0] REG_STOP_STATUS = 12'h034;

  // presetn at its minimum length, and the first pclk edge after its release
  // that takes a setup phase
  localparam int PCLK_RESET_MIN       = 2;
  localparam int APB_FIRST_SETUP_EDGE = 3;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================
  logic adc_clk = 1'b0;
  logic dsp_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic pclk    = 1'b0;

  bit source_on [3] = '{1'b1, 1'b1, 1'b1};

  logic         adc_rst_n = 1'b0;
  logic         dsp_rst_n = 1'b0;
  logic         dec_rst_n = 1'b0;
  logic         presetn   = 1'b0;
  logic [39:0]  adc_data  = '0;
  logic [31:0]  sym_data;
  logic         sym_first;
  logic         sym_valid;
  logic         sym_ready = 1'b1;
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
    .bbf_in    ('0),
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
  // Random numbers and reporting
  // ==========================================================================
  int unsigned random_state = 32'h6C07_8965;
  int          error_count  = 0;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Clock generators
  // ==========================================================================

  // Start phases follow the seed
  bit seeded = 1'b0;

  initial begin
    wait (seeded);
    #(0.2 + random_below(1000) / 100.0);
    forever begin
      #(ADC_PERIOD_NS / 2.0);
      if (source_on[0] || adc_clk) adc_clk = ~adc_clk;
    end
  end

  initial begin
    wait (seeded);
    #(0.5 + random_below(1000) / 100.0);
    forever begin
      #(DSP_PERIOD_NS / 2.0);
      if (source_on[1] || dsp_clk) dsp_clk = ~dsp_clk;
    end
  end

  initial begin
    wait (seeded);
    #(0.8 + random_below(900) / 100.0);
    forever begin
      #(DEC_PERIOD_NS / 2.0);
      if (source_on[2] || dec_clk) dec_clk = ~dec_clk;
    end
  end

  initial begin
    wait (seeded);
    #(1.1 + random_below(1900) / 100.0);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Sample stream with a counter in the low bits
  // ==========================================================================

  // A recorded DVB-S2 stream keeps frames flowing to the symbol FIFO. The low
  // four bits of each of the four fields carry a 16-bit counter, so no two
  // sample words are equal over the test.
  logic [39:0] stimulus [STIMULUS_MAX];
  logic [31:0] stimulus_meta [16];
  int          stimulus_count;
  int          stimulus_index = 0;
  int unsigned sample_counter = 0;

  always @(negedge adc_clk) begin
    logic [39:0] word;
    word = stimulus[stimulus_index];
    word[3:0]   = sample_counter[3:0];
    word[13:10] = sample_counter[7:4];
    word[23:20] = sample_counter[11:8];
    word[33:30] = sample_counter[15:12];
    adc_data = word;
    sample_counter++;
    stimulus_index = stimulus_index + 1 == stimulus_count ? 0 : stimulus_index + 1;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // pclk edge that completes the last access
  real write_edge_ns = 0.0;

  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge pclk);
    paddr   = address;
    pwrite  = write;
    pwdata  = data;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    write_edge_ns = $realtime + PCLK_PERIOD_NS / 2.0;
    #(PCLK_PERIOD_NS / 4.0);
    read_data = prdata;
    if (pslverr !== 1'b0) fail($sformatf("pslverr at 0x%03h", address));
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // STOP_REQ as last written, cleared with every reset pin low
  logic [2:0] stop_written = '0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(address, 1'b1, data, ignored);
    if (address == REG_STOP_REQ) stop_written = data[2:0];
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] data;
    apb_access(address, 1'b0, 32'h0, data);
    if (data !== want) fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, data, want));
  endtask

  // ==========================================================================
  // FIFO scoreboards
  // ==========================================================================

  // Each FIFO keeps the words pushed since its write side was last cleared.
  // A pop must take the oldest of them; older ones may only be skipped once a
  // clear has been seen since the last pop, because a clear loses the words
  // in flight. A word that was popped before, or never pushed since the
  // write-side clear, is never found and fails.
  typedef struct {
    string       name;
    logic [39:0] words [$];
    logic [39:0] cleared [$];
    bit          clear_seen;
    int          pushes;
    int          pops;
    int          lost;
    int          clears;
  } board_t;

  board_t boards [2];

  initial begin
    boards[0].name = "sample FIFO";
    boards[1].name = "symbol FIFO";
  end

  task automatic board_push(input int index, input logic [39:0] word);
    boards[index].words.push_back(word);
    boards[index].pushes++;
  endtask

  task automatic board_write_clear(input int index);
    boards[index].lost += boards[index].words.size();
    if (boards[index].words.size() > 0) boards[index].cleared = boards[index].words;
    boards[index].words.delete();
    boards[index].clear_seen = 1'b1;
    boards[index].clears++;
  endtask

  task automatic board_read_clear(input int index);
    boards[index].clear_seen = 1'b1;
  endtask

  task automatic board_pop(input int index, input logic [39:0] word);
    int found;
    boards[index].pops++;
    found = -1;
    if (boards[index].words.size() > 0 && boards[index].words[0] === word) begin
      found = 0;
    end else if (boards[index].clear_seen) begin
      foreach (boards[index].words[k]) begin
        if (found < 0 && boards[index].words[k] === word) found = k;
      end
    end
    // A word pushed before the last clear was still in flight: the side was
    // cleared while its far side could pop
    if (found < 0) begin
      string kind;
      kind = "a stale or corrupt word";
      foreach (boards[index].cleared[k]) begin
        if (boards[index].cleared[k] === word) kind = "a word in flight at the clear";
      end
      fail($sformatf("%s: popped %010h, not the next word pushed since the last clear (%0d held, %s)",
                     boards[index].name, word, boards[index].words.size(), kind));
      return;
    end
    boards[index].lost += found;
    repeat (found + 1) void'(boards[index].words.pop_front());
    boards[index].clear_seen = 1'b0;
  endtask

  // Probes at the gated edges of each side
  always @(posedge dut.adc_gclk) begin
    if (dut.u_sample_fifo.push) board_push(0, dut.u_sample_fifo.wdata);
    if (dut.u_sample_fifo.wclear) board_write_clear(0);
  end

  always @(posedge dut.dsp_gclk) begin
    if (dut.u_sample_fifo.pop) board_pop(0, dut.u_sample_fifo.rdata);
    if (dut.u_sample_fifo.rclear) board_read_clear(0);
    if (dut.u_symbol_fifo.push) board_push(1, {7'd0, dut.u_symbol_fifo.wdata});
    if (dut.u_symbol_fifo.wclear) board_write_clear(1);
  end

  always @(posedge dut.dec_gclk) begin
    if (dut.u_symbol_fifo.pop) board_pop(1, {7'd0, dut.u_symbol_fifo.rdata});
    if (dut.u_symbol_fifo.rclear) board_read_clear(1);
  end

  // ==========================================================================
  // Release and first accept
  // ==========================================================================

  // After each release the domain's own FIFO sides must take data within
  // ACCEPT_LIMIT of its cycles. A write side accepts when push_ready is high,
  // a read side when it is not frozen.
  int  accept_wait [3] = '{-1, -1, -1};
  int  accept_worst [3] = '{0, 0, 0};
  int  releases [3] = '{0, 0, 0};
  bit  released_before [3] = '{1'b0, 1'b0, 1'b0};

  function automatic bit domain_accepts(input int domain);
    case (domain)
      0:       return dut.u_sample_fifo.push_ready;
      1:       return !dut.u_sample_fifo.rfreeze && dut.u_symbol_fifo.push_ready;
      default: return !dut.u_symbol_fifo.rfreeze;
    endcase
  endfunction

  task automatic accept_step(input int domain, input bit release_now);
    if (release_now) begin
      accept_wait[domain] = 0;
      releases[domain]++;
    end
    if (accept_wait[domain] >= 0) begin
      if (domain_accepts(domain)) begin
        if (accept_wait[domain] > accept_worst[domain]) accept_worst[domain] = accept_wait[domain];
        accept_wait[domain] = -1;
      end else if (accept_wait[domain] >= ACCEPT_LIMIT) begin
        fail($sformatf("domain %0d accepts no data %0d cycles after its release", domain, ACCEPT_LIMIT));
        accept_wait[domain] = -1;
      end else begin
        accept_wait[domain]++;
      end
    end
  endtask

  logic [2:0] release_seen = '0;

  always @(posedge adc_clk) begin
    accept_step(0, dut.u_adc_control.rst_n_out && !release_seen[0]);
    release_seen[0] = dut.u_adc_control.rst_n_out;
  end

  always @(posedge dsp_clk) begin
    accept_step(1, dut.u_dsp_control.rst_n_out && !release_seen[1]);
    release_seen[1] = dut.u_dsp_control.rst_n_out;
  end

  always @(posedge dec_clk) begin
    accept_step(2, dut.u_dec_control.rst_n_out && !release_seen[2]);
    release_seen[2] = dut.u_dec_control.rst_n_out;
  end

  // ==========================================================================
  // Stop acknowledge timing
  // ==========================================================================

  // Earliest acknowledge in pclk cycles from the write's edge. The request pin
  // rises one pclk cycle after that edge, the domain's stopped register on the
  // 15th edge of its clock after the pin, and stop_ack two pclk edges later.
  // A domain that takes a peer's acknowledge before its 9-cycle wait answers
  // at least one pclk cycle sooner, even with every peer running.
  function automatic int stop_ack_earliest(input int domain);
    real period;
    period = domain == 0 ? ADC_PERIOD_NS : domain == 1 ? DSP_PERIOD_NS : DEC_PERIOD_NS;
    return int'($floor(14.0 * period / PCLK_PERIOD_NS)) + 3;
  endfunction

  int stop_ack_fastest [3] = '{1000, 1000, 1000};
  int stop_ack_slowest [3] = '{0, 0, 0};

  // Polled every nanosecond, so the pclk edge of the rise is known exactly.
  // Only for a request that rises at once, with no earlier stop still seen.
  task automatic wait_stop_timed(input int domain);
    real written;
    int  cycles;
    written = write_edge_ns;
    while (stop_ack[domain] !== 1'b1) begin
      #(1.0);
      if ($realtime - written > 400 * PCLK_PERIOD_NS) begin
        fail($sformatf("stop_ack[%0d] not 1 after 400 pclk cycles", domain));
        return;
      end
    end
    cycles = int'($floor(($realtime - written + 0.5) / PCLK_PERIOD_NS));
    if (cycles < stop_ack_fastest[domain]) stop_ack_fastest[domain] = cycles;
    if (cycles > stop_ack_slowest[domain]) stop_ack_slowest[domain] = cycles;
    if (cycles < stop_ack_earliest(domain)) begin
      fail($sformatf("stop_ack[%0d] rose %0d pclk cycles after the write, before the earliest %0d", domain,
                     cycles, stop_ack_earliest(domain)));
    end
  endtask

  // ==========================================================================
  // Domain reset at the pin's fall
  // ==========================================================================

  // The pin clears the reset hold directly, so the domain reset is asserted
  // before the next edge of any clock, even for a pulse that every
  // synchronizer misses
  function automatic logic domain_reset_n(input int domain);
    case (domain)
      0:       return dut.u_adc_control.rst_n_out;
      1:       return dut.u_dsp_control.rst_n_out;
      default: return dut.u_dec_control.rst_n_out;
    endcase
  endfunction

  task automatic check_reset_at_fall(input int domain);
    #(0.01);
    if (domain_reset_n(domain) !== 1'b0) begin
      fail($sformatf("domain %0d reset not asserted 10 ps after its pin fell", domain));
    end
  endtask

  always @(negedge adc_rst_n) if (seeded) check_reset_at_fall(0);
  always @(negedge dsp_rst_n) if (seeded) check_reset_at_fall(1);
  always @(negedge dec_rst_n) if (seeded) check_reset_at_fall(2);

  task automatic pulse_pin(input int domain, input real width_ns);
    case (domain)
      0:       begin adc_rst_n = 1'b0; #(width_ns); adc_rst_n = 1'b1; end
      1:       begin dsp_rst_n = 1'b0; #(width_ns); dsp_rst_n = 1'b1; end
      default: begin dec_rst_n = 1'b0; #(width_ns); dec_rst_n = 1'b1; end
    endcase
  endtask

  // The domain restarts on its own after a pin pulse, 16 of its cycles after
  // the pin rises at most
  task automatic expect_released(input int domain, input string what);
    #(400.0);
    if (domain_reset_n(domain) !== 1'b1) fail($sformatf("domain %0d not released 400 ns after %s", domain, what));
  endtask

  // ==========================================================================
  // Stop state across resets
  // ==========================================================================

  // A request pin falls only after its STOP_REQ bit is written 0, and
  // stop_ack follows each stopped level that has held for six pclk edges,
  // through presetn as well. Both hold except just after every pin was low.
  logic [5:0] all_low_seen = '1;
  logic [5:0] stopped_seen [3];
  logic [2:0] request_last = '0;
  int         stopped_rises [3] = '{0, 0, 0};
  int         stopped_falls [3] = '{0, 0, 0};
  int         stop_state_checks = 0;

  function automatic logic [2:0] stopped_levels();
    return {dut.u_dec_control.stopped, dut.u_dsp_control.stopped, dut.u_adc_control.stopped};
  endfunction

  always @(posedge pclk) begin
    logic       all_low;
    logic [2:0] levels;
    all_low = !(presetn || adc_rst_n || dsp_rst_n || dec_rst_n);
    levels  = stopped_levels();
    if (all_low) stop_written = '0;
    if (seeded && !all_low && all_low_seen == '0) begin
      for (int d = 0; d < 3; d++) begin
        if (request_last[d] && !dut.u_apb_regs.stop_req[d] && stop_written[d]) begin
          fail($sformatf("request pin %0d fell with its STOP_REQ bit still 1", d));
        end
        if (stopped_seen[d] == '1 && stop_ack[d] !== 1'b1) begin
          fail($sformatf("stop_ack[%0d] is %b while domain %0d is stopped", d, stop_ack[d], d));
        end
        if (stopped_seen[d] == '0 && stop_ack[d] !== 1'b0) begin
          fail($sformatf("stop_ack[%0d] is %b while domain %0d runs", d, stop_ack[d], d));
        end
        stop_state_checks++;
      end
    end
    for (int d = 0; d < 3; d++) begin
      if (levels[d] === 1'b1 && stopped_seen[d][0] === 1'b0) stopped_rises[d]++;
      if (levels[d] === 1'b0 && stopped_seen[d][0] === 1'b1) stopped_falls[d]++;
      stopped_seen[d] = {stopped_seen[d][4:0], levels[d]};
    end
    all_low_seen = {all_low_seen[4:0], all_low};
    request_last = dut.u_apb_regs.stop_req;
  end

  // ==========================================================================
  // Stop and restart
  // ==========================================================================
  int dsp_cycles = 0;

  always @(posedge dsp_clk) dsp_cycles++;

  task automatic wait_ack(input int domain, input bit level);
    for (int cycle = 0; cycle < 400; cycle++) begin
      if (stop_ack[domain] === level) return;
      @(posedge pclk);
    end
    fail($sformatf("stop_ack[%0d] not %b after 400 pclk cycles", domain, level));
  endtask

  // One event: a stop at a random phase, the source off for a while in half
  // of them, then the restart
  task automatic stop_and_restart(input int domain);
    #(random_below(40000) / 100.0);
    apb_write(REG_STOP_REQ, 32'h1 << domain);
    wait_stop_timed(domain);
    if (random_below(2) == 1) begin
      source_on[domain] = 1'b0;
      #(50.0 + random_below(20000) / 100.0);
      source_on[domain] = 1'b1;
    end
    #(random_below(10000) / 100.0);
    apb_write(REG_STOP_REQ, 32'h0);
    wait_ack(domain, 1'b0);
    #(200.0 + random_below(60000) / 100.0);
  endtask

  // ==========================================================================
  // Directed events
  // ==========================================================================

  // Pulses shorter than a period, which the peers' pin synchronizers often
  // miss. The peer then freezes only on the domain's quiet, so a side cleared
  // before quiet shows the peer a moved pointer and it pops a stale word.
  task automatic short_pulses(input int domain, input int count);
    for (int k = 0; k < count; k++) begin
      #(random_below(2000) / 100.0);
      pulse_pin(domain, 0.5 + random_below(350) / 100.0);
      expect_released(domain, "a short pulse");
      #(random_below(30000) / 100.0);
    end
  endtask

  // A stop while its peers are stopped, whose stopped levels acknowledge at
  // once, and two domains stopped while their common peer is
  task automatic stops_with_peers_stopped();
    apb_write(REG_STOP_REQ, 32'h5);
    wait_stop_timed(0);
    wait_stop_timed(2);
    apb_write(REG_STOP_REQ, 32'h7);
    wait_stop_timed(1);
    apb_write(REG_STOP_REQ, 32'h0);
    for (int domain = 0; domain < 3; domain++) wait_ack(domain, 1'b0);
    #(400.0);

    apb_write(REG_STOP_REQ, 32'h2);
    wait_stop_timed(1);
    apb_write(REG_STOP_REQ, 32'h7);
    wait_stop_timed(0);
    wait_stop_timed(2);
    apb_write(REG_STOP_REQ, 32'h0);
    for (int domain = 0; domain < 3; domain++) wait_ack(domain, 1'b0);
    #(400.0);
  endtask

  // Each pin pulsed at its minimum length while the domain is stopped with
  // its clock running, then the restart
  task automatic resets_in_stops();
    real period [3] = '{ADC_PERIOD_NS, DSP_PERIOD_NS, DEC_PERIOD_NS};
    for (int domain = 0; domain < 3; domain++) begin
      apb_write(REG_STOP_REQ, 32'h1 << domain);
      wait_stop_timed(domain);
      #(random_below(10000) / 100.0);
      pulse_pin(domain, 10.0 * period[domain] + random_below(1000) / 100.0);
      #(200.0);
      apb_write(REG_STOP_REQ, 32'h0);
      wait_ack(domain, 1'b0);
      #(300.0);
    end
  endtask

  // ==========================================================================
  // presetn events
  // ==========================================================================

  task automatic write_stream_config();
    apb_write(12'h004, 32'h0000_011B);
    apb_write(12'h008, 32'd10);
    apb_write(12'h020, 32'h1);
  endtask

  // presetn from a random phase, then the first transfer whose setup phase is
  // taken, at the third pclk edge after the release
  int presetn_pulses = 0;

  task automatic presetn_then_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                                     input bit check, input logic [31:0] want);
    logic [31:0] read_data;
    #(random_below(2000) / 100.0);
    presetn = 1'b0;
    presetn_pulses++;
    repeat (PCLK_RESET_MIN + random_below(3)) @(posedge pclk);
    #(1.3);
    presetn = 1'b1;
    repeat (APB_FIRST_SETUP_EDGE - 1) @(posedge pclk);
    apb_access(address, write, data, read_data);
    if (write && address == REG_STOP_REQ) stop_written = data[2:0];
    if (check && read_data !== want) begin
      fail($sformatf("first read of 0x%03h after presetn: 0x%08h, expected 0x%08h", address, read_data, want));
    end
  endtask

  // The domain keeps its stopped level for a while after presetn
  task automatic expect_held(input int domain, input bit level, input int falls, input int rises);
    repeat (40) @(posedge pclk);
    if (stop_ack[domain] !== level) fail($sformatf("stop_ack[%0d] not %b after presetn", domain, level));
    if (stopped_falls[domain] != falls) fail($sformatf("domain %0d restarted across presetn", domain));
    if (stopped_rises[domain] != rises) fail($sformatf("domain %0d stopped across presetn", domain));
  endtask

  // presetn alone in each phase of a stop and of a restart of one domain
  task automatic presetn_in_phases(input int domain);
    logic [31:0] bit_d;
    int          falls;
    int          rises;
    bit_d = 32'h1 << domain;

    // request pin rising, quiet, clear and stopped
    for (int delay = 0; delay <= 12; delay += 3) begin
      apb_write(REG_STOP_REQ, bit_d);
      repeat (delay) @(posedge pclk);
      falls = stopped_falls[domain];
      presetn_then_access(REG_STOP_REQ, 1'b0, 32'h0, 1'b1, bit_d);
      wait_ack(domain, 1'b1);
      expect_held(domain, 1'b1, falls, stopped_rises[domain]);
      write_stream_config();
      apb_write(REG_STOP_REQ, 32'h0);
      wait_ack(domain, 1'b0);
      #(200.0 + random_below(30000) / 100.0);
    end

    // stopped with its source off across presetn, and a restart written in
    // the first transfer after it
    apb_write(REG_STOP_REQ, bit_d);
    wait_ack(domain, 1'b1);
    source_on[domain] = 1'b0;
    falls = stopped_falls[domain];
    presetn_then_access(REG_STOP_STATUS, 1'b0, 32'h0, 1'b1, bit_d);
    #(100.0 + random_below(20000) / 100.0);
    source_on[domain] = 1'b1;
    expect_held(domain, 1'b1, falls, stopped_rises[domain]);
    presetn_then_access(REG_STOP_REQ, 1'b1, 32'h0, 1'b0, 32'h0);
    wait_ack(domain, 1'b0);
    write_stream_config();
    #(200.0 + random_below(30000) / 100.0);

    // restart in progress
    for (int delay = 0; delay <= 9; delay += 3) begin
      apb_write(REG_STOP_REQ, bit_d);
      wait_ack(domain, 1'b1);
      #(random_below(5000) / 100.0);
      apb_write(REG_STOP_REQ, 32'h0);
      repeat (delay) @(posedge pclk);
      rises = stopped_rises[domain];
      presetn_then_access(REG_STOP_REQ, 1'b0, 32'h0, 1'b1, 32'h0);
      wait_ack(domain, 1'b0);
      expect_held(domain, 1'b0, stopped_falls[domain], rises);
      write_stream_config();
      #(200.0 + random_below(30000) / 100.0);
    end

    // a new request waiting for the hold-off after a restart
    apb_write(REG_STOP_REQ, bit_d);
    wait_ack(domain, 1'b1);
    apb_write(REG_STOP_REQ, 32'h0);
    apb_write(REG_STOP_REQ, bit_d);
    presetn_then_access(REG_STOP_REQ, 1'b0, 32'h0, 1'b1, bit_d);
    for (int cycle = 0; cycle < 400 && dut.u_apb_regs.stop_req[domain] !== 1'b1; cycle++) @(posedge pclk);
    if (dut.u_apb_regs.stop_req[domain] !== 1'b1) fail($sformatf("request pin %0d did not rise after presetn", domain));
    wait_ack(domain, 1'b1);
    write_stream_config();
    apb_write(REG_STOP_REQ, 32'h0);
    wait_ack(domain, 1'b0);
    #(300.0);
  endtask

  // presetn while one domain is stopped and the others carry traffic, and
  // presetn with every domain running
  task automatic presetn_in_traffic();
    int falls [3];
    int rises [3];
    for (int k = 0; k < 6; k++) begin
      foreach (falls[d]) begin
        falls[d] = stopped_falls[d];
        rises[d] = stopped_rises[d];
      end
      #(random_below(100000) / 100.0);
      presetn_then_access(REG_STOP_REQ, 1'b0, 32'h0, 1'b1, {29'd0, stop_written});
      write_stream_config();
      #(500.0);
      for (int d = 0; d < 3; d++) begin
        if (stopped_falls[d] != falls[d] || stopped_rises[d] != rises[d]) begin
          fail($sformatf("domain %0d changed its stopped level across presetn in traffic", d));
        end
      end
    end
  endtask

  // presetn together with the domain's own pin, stopped and running
  task automatic presetn_with_pin(input int domain);
    real period [3] = '{ADC_PERIOD_NS, DSP_PERIOD_NS, DEC_PERIOD_NS};
    logic [31:0] bit_d;
    int          falls;
    bit_d = 32'h1 << domain;
    for (int stopped = 1; stopped >= 0; stopped--) begin
      if (stopped) begin
        apb_write(REG_STOP_REQ, bit_d);
        wait_ack(domain, 1'b1);
      end
      falls = stopped_falls[domain];
      fork
        presetn_then_access(REG_STOP_REQ, 1'b0, 32'h0, 1'b1, stopped ? bit_d : 32'h0);
        begin
          #(random_below(4000) / 100.0);
          pulse_pin(domain, 10.0 * period[domain] + random_below(3000) / 100.0);
        end
      join
      if (stopped) begin
        #(400.0);
        expect_held(domain, 1'b1, falls, stopped_rises[domain]);
        apb_expect(REG_STOP_REQ, bit_d);
        apb_write(REG_STOP_REQ, 32'h0);
      end else begin
        expect_released(domain, "presetn with its pin");
      end
      wait_ack(domain, 1'b0);
      write_stream_config();
      #(300.0 + random_below(30000) / 100.0);
    end
  endtask

  // Every pin low together with every domain stopped on request, falling and
  // rising in random order: the requests are cleared and every domain runs
  task automatic power_up_reset();
    int order [$] = '{0, 1, 2, 3};
    apb_write(REG_STOP_REQ, 32'h7);
    for (int d = 0; d < 3; d++) wait_ack(d, 1'b1);
    #(random_below(10000) / 100.0);
    order.shuffle();
    foreach (order[k]) begin
      case (order[k])
        0:       adc_rst_n = 1'b0;
        1:       dsp_rst_n = 1'b0;
        2:       dec_rst_n = 1'b0;
        default: presetn   = 1'b0;
      endcase
      #(random_below(3000) / 100.0);
    end
    #(0.1);
    if (dut.u_apb_regs.stop_req !== 3'b000 || stop_ack !== 3'b000) begin
      fail($sformatf("request pins %b, stop_ack %b with every reset pin low", dut.u_apb_regs.stop_req, stop_ack));
    end
    #(120.0 + random_below(5000) / 100.0);
    order.shuffle();
    foreach (order[k]) begin
      case (order[k])
        0:       adc_rst_n = 1'b1;
        1:       dsp_rst_n = 1'b1;
        2:       dec_rst_n = 1'b1;
        default: presetn   = 1'b1;
      endcase
      #(random_below(5000) / 100.0);
    end
    repeat (APB_FIRST_SETUP_EDGE + 1) @(posedge pclk);
    if ($isunknown({dut.u_apb_regs.stop_req, stop_ack, prdata, pslverr, pready})) begin
      fail("unknown request pin or APB output after the power-up reset");
    end
    apb_expect(REG_STOP_REQ, 32'h0);
    for (int d = 0; d < 3; d++) wait_ack(d, 1'b0);
    for (int d = 0; d < 3; d++) begin
      if (domain_reset_n(d) !== 1'b1) fail($sformatf("domain %0d not released after the power-up reset", d));
    end
    write_stream_config();
    #(2000.0);
  endtask

  // A STOP_REQ write of one domain's bit whose last edge falls from one edge
  // before to three edges after the first pclk edge after presetn's fall.
  // At that first edge the write takes effect though pslverr reads 1, at the
  // second it may, and later it is refused with no effect.
  task automatic write_meets_presetn(input int domain, input bit set, input int offset);
    logic [2:0] previous;
    logic [2:0] written;
    logic [2:0] outcome;
    logic       refused;
    previous = stop_written;
    written  = set ? previous | 3'(1 << domain) : previous & ~3'(1 << domain);
    @(posedge pclk);
    fork
      begin
        #(3.5 * PCLK_PERIOD_NS);
        paddr   = REG_STOP_REQ;
        pwrite  = 1'b1;
        pwdata  = {29'd0, written};
        psel    = 1'b1;
        penable = 1'b0;
        #(PCLK_PERIOD_NS);
        penable = 1'b1;
        #(PCLK_PERIOD_NS / 2.0 - 0.1);
        refused = pslverr;
        @(posedge pclk);
        #(0.1);
        outcome = dut.u_apb_regs.stop_register;
        stop_written = outcome;
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
      end
      begin
        #((4.0 - offset + 0.02 + random_below(96) / 100.0) * PCLK_PERIOD_NS);
        presetn = 1'b0;
        presetn_pulses++;
        repeat (PCLK_RESET_MIN + random_below(3)) @(posedge pclk);
      end
    join
    @(posedge pclk);
    #(1.3);
    presetn = 1'b1;

    if (refused !== (offset >= 0)) begin
      fail($sformatf("STOP_REQ write %0d edges from presetn's fall: pslverr %b", offset, refused));
    end
    if (offset <= 0 && outcome !== written) begin
      fail($sformatf("STOP_REQ write %0d edges from presetn's fall: %b, expected %b", offset, outcome, written));
    end
    if (offset == 1 && outcome !== written && outcome !== previous) begin
      fail($sformatf("STOP_REQ write 1 edge from presetn's fall: %b, neither %b nor %b", outcome, previous, written));
    end
    if (offset >= 2 && outcome !== previous) begin
      fail($sformatf("STOP_REQ write %0d edges from presetn's fall: %b, expected %b", offset, outcome, previous));
    end

    repeat (APB_FIRST_SETUP_EDGE - 1) @(posedge pclk);
    apb_expect(REG_STOP_REQ, {29'd0, outcome});
    wait_ack(domain, outcome[domain]);
    write_stream_config();
    apb_write(REG_STOP_REQ, 32'h0);
    wait_ack(domain, 1'b0);
    #(200.0 + random_below(20000) / 100.0);
  endtask

  task automatic presetn_events();
    int pushes;
    for (int domain = 0; domain < 3; domain++) presetn_in_phases(domain);
    for (int domain = 0; domain < 3; domain++) begin
      for (int offset = -1; offset <= 3; offset++) begin
        write_meets_presetn(domain, 1'b1, offset);
        apb_write(REG_STOP_REQ, 32'h1 << domain);
        wait_ack(domain, 1'b1);
        write_meets_presetn(domain, 1'b0, offset);
      end
    end
    apb_write(REG_STOP_REQ, 32'h2);
    wait_ack(1, 1'b1);
    presetn_in_traffic();
    apb_write(REG_STOP_REQ, 32'h0);
    wait_ack(1, 1'b0);
    presetn_in_traffic();
    for (int domain = 0; domain < 3; domain++) presetn_with_pin(domain);
    pushes = boards[1].pushes;
    power_up_reset();
    for (int wait_us = 0; wait_us < 200 && boards[1].pushes < pushes + 100; wait_us++) #(1000.0);
    if (boards[1].pushes < pushes + 100) fail("symbols did not flow again after the power-up reset");
  endtask

  task automatic directed_events();
    int pushes;

    // dsp first while symbols flow, so that the dec side has words to lose
    pushes = boards[1].pushes;
    for (int wait_us = 0; wait_us < 300 && boards[1].pushes < pushes + 200; wait_us++) #(1000.0);
    if (boards[1].pushes < pushes + 200) fail("symbols did not flow again before the directed dsp pulse");
    short_pulses(1, 1);
    short_pulses(2, 6);
    short_pulses(0, 24);
    stops_with_peers_stopped();
    resets_in_stops();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  int random_cycles = 0;

  initial begin
    int unsigned seed;
    int          order [$];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h6C07_8965 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    seeded = 1'b1;

    stimulus_meta[0] = 0;
    $readmemh("tests/cases/events_32apsk/meta.hex", stimulus_meta);
    stimulus_count = stimulus_meta[0];
    if (stimulus_count == 0 || stimulus_count > STIMULUS_MAX) begin
      $display("ERROR: no stimulus in tests/cases/events_32apsk");
      $display("STOP_RESTART FAIL");
      $finish;
    end
    $readmemh("tests/cases/events_32apsk/adc.hex", stimulus, 0, stimulus_count - 1);

    // power-on, then the 32APSK 8/9 configuration of the stream
    #(200.0);
    presetn   = 1'b1;
    dsp_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    adc_rst_n = 1'b1;
    #(200.0);
    apb_write(12'h004, 32'h0000_011B);
    apb_write(12'h008, 32'd10);
    apb_write(12'h020, 32'h1);

    // symbols reach the symbol FIFO before the dec events
    for (int wait_us = 0; wait_us < 300 && boards[1].pushes < 600; wait_us++) #(1000.0);
    if (boards[1].pushes == 0) fail("no symbol reached the symbol FIFO, so its checks could not run");

    // dec events first while symbols flow, then adc and dsp events mixed
    for (int k = 0; k < EVENTS_PER_CLOCK; k++) stop_and_restart(2);
    for (int k = 0; k < EVENTS_PER_CLOCK; k++) begin
      order.push_back(0);
      order.push_back(1);
    end
    order.shuffle();
    foreach (order[k]) stop_and_restart(order[k]);
    #(2000.0);
    random_cycles = dsp_cycles;

    // short pulses, stops with stopped peers and resets in a stop
    directed_events();
    #(2000.0);

    // presetn in each phase of a stop and a restart, with the domain's pin,
    // in traffic, and a power-up reset with every domain stopped
    presetn_events();
    #(2000.0);

    // results
    $display("stop_restart: seed %0d, %0d dsp_clk cycles (%0d for the random events), %0d sample words", seed,
             dsp_cycles, random_cycles, sample_counter);
    foreach (boards[k]) begin
      $display("%s: %0d pushed, %0d popped, %0d lost, %0d write-side clear edges", boards[k].name, boards[k].pushes,
               boards[k].pops, boards[k].lost, boards[k].clears);
    end
    $display("releases adc %0d, dsp %0d, dec %0d", releases[0], releases[1], releases[2]);
    $display("worst accept latency after release: adc %0d, dsp %0d, dec %0d cycles", accept_worst[0],
             accept_worst[1], accept_worst[2]);
    $display("stop acknowledge after the write: adc %0d to %0d, dsp %0d to %0d, dec %0d to %0d pclk cycles",
             stop_ack_fastest[0], stop_ack_slowest[0], stop_ack_fastest[1], stop_ack_slowest[1],
             stop_ack_fastest[2], stop_ack_slowest[2]);
    $display("presetn: %0d pulses, %0d stop state checks", presetn_pulses, stop_state_checks);
    foreach (releases[k]) begin
      if (releases[k] < EVENTS_PER_CLOCK) fail($sformatf("domain %0d released %0d times", k, releases[k]));
    end
    if (random_cycles >= CYCLE_LIMIT) fail($sformatf("%0d dsp_clk cycles, limit %0d", random_cycles, CYCLE_LIMIT));
    if (sample_counter >= 65536) fail("the sample counter wrapped, so words may repeat");
    if (error_count == 0) $display("STOP_RESTART PASS");
    else $display("STOP_RESTART FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin
    #(600000.0);
    fail("watchdog");
    $display("STOP_RESTART FAIL");
    $finish;
  end

endmodule
