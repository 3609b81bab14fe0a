// ----------------------------------------------------------------------------
// heze_demod_tb.sv  Self-checking top-level testbench of Heze-DEMOD
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module heze_demod_tb;

  // ==========================================================================
  // Register offsets
  // ==========================================================================
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_FRAME_CFG      = 12'h004;
  localparam logic [11:0] REG_SCRAMBLE       = 12'h008;
  localparam logic [11:0] REG_SYMBOL_STEP    = 12'h00C;
  localparam logic [11:0] REG_TIMING_GAIN    = 12'h010;
  localparam logic [11:0] REG_CARRIER_GAIN   = 12'h014;
  localparam logic [11:0] REG_EQ_GAIN        = 12'h018;
  localparam logic [11:0] REG_SYNC_THRESHOLD = 12'h01C;
  localparam logic [11:0] REG_CFG_RELOAD     = 12'h020;
  localparam logic [11:0] REG_STOP_REQ       = 12'h030;
  localparam logic [11:0] REG_STOP_STATUS    = 12'h034;
  localparam logic [11:0] REG_SNAPSHOT       = 12'h040;
  localparam logic [11:0] REG_STATUS         = 12'h044;
  localparam logic [11:0] REG_FRAME_COUNT    = 12'h048;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h04C;
  localparam logic [11:0] REG_FREQ_EST       = 12'h050;
  localparam logic [11:0] REG_TIMING_ERROR   = 12'h054;

  // ==========================================================================
  // Configuration registers: reset values and writable bits
  // ==========================================================================
  localparam int CONFIG_COUNT = 7;

  localparam logic [11:0] CONFIG_ADDR [CONFIG_COUNT] = '{
    REG_FRAME_CFG, REG_SCRAMBLE, REG_SYMBOL_STEP, REG_TIMING_GAIN,
    REG_CARRIER_GAIN, REG_EQ_GAIN, REG_SYNC_THRESHOLD
  };

  localparam logic [31:0] CONFIG_RESET [CONFIG_COUNT] = '{
    32'h0000_0004, 32'h0000_0000, 32'h0130_0000, 32'h0000_0C06,
    32'h0000_0406, 32'h1000_090A, 32'h0000_2000
  };

  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{
    32'h0000_011F, 32'h0003_FFFF, 32'hFFFF_FFFF, 32'h0000_1F0F,
    32'h0000_0F0F, 32'hFFFF_0F0F, 32'h0000_FFFF
  };

  localparam logic [31:0] ID_VALUE = 32'h4845_5A44;

  // ==========================================================================
  // Case storage
  // ==========================================================================
  localparam int STIMULUS_MAX = 524288;
  localparam int EXPECTED_MAX = 262144;
  localparam int WRITES_MAX   = 16;

  // ==========================================================================
  // Reset and release timing of the interface specification
  // ==========================================================================

  // adc_clk edge after adc_rst_n rises whose adc_data is the first word pushed.
  // The release is 15 to 16 cycles after the pin. The pin rises mid-cycle here,
  // so the synchronizer always gives the later figure.
  localparam int ADC_FIRST_SAMPLE_EDGE = 16;

  // First pclk edge after presetn rises that takes a setup phase
  localparam int APB_FIRST_SETUP_EDGE = 3;

  // Minimum reset lengths in cycles of the domain's own clock
  localparam int ADC_RESET_MIN  = 10;
  localparam int DSP_RESET_MIN  = 10;
  localparam int DEC_RESET_MIN  = 10;
  localparam int PCLK_RESET_MIN = 2;

  // adc_capture offers a word one edge after it samples it, so the source
  // stops one edge after the last word and nothing beyond the file is pushed
  localparam int ADC_TAIL_EDGES = 1;

  // Stop acknowledge bound in pclk cycles from the STOP_REQ write: 16 cycles
  // of the slowest domain (8.4 pclk), 3 for the synchronizer, and 6 for the
  // hold-off after a previous request fell, rounded up
  localparam int STOP_ACK_LIMIT = 24;

  // A dec event loses at most the symbol FIFO and the word on the link
  localparam int CUT_LIMIT = 17;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam real ADC_PERIOD_NS  = 10.526;
  real            adc_period_ns  = ADC_PERIOD_NS;
  localparam real DEC_PERIOD_NS  = 9.091;
  localparam real PCLK_PERIOD_NS = 20.0;

  real dsp_period_ns = 10.0;

  logic adc_clk = 1'b0;
  logic dsp_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic pclk    = 1'b0;

  bit adc_source_on = 1'b1;
  bit dsp_source_on = 1'b1;
  bit dec_source_on = 1'b1;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic         adc_rst_n = 1'b0;
  logic         dsp_rst_n = 1'b0;
  logic         dec_rst_n = 1'b0;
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

  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;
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
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Random numbers and reporting
  // ==========================================================================
  int unsigned random_state = 32'h2545_F491;
  int          error_count  = 0;
  string       test_name    = "workload";
  int unsigned seed         = 1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic real now_ns();
    return $realtime;
  endfunction

  task automatic finish_run();
    $display("SUMMARY test=%s seed=%0d errors=%0d words=%0d frames=%0d cuts=%0d lost_words=%0d",
             test_name, seed, error_count, sb_words, sb_frames, sb_cuts, sb_lost_words);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", error_count, test_name);
    end
    $finish;
    #(1.0e9);
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.1f ns: %s", now_ns(), message);
    if (error_count >= 20) begin
      finish_run();
    end
  endtask

  // ==========================================================================
  // Clock generators
  // ==========================================================================

  // Start phases follow the seed. A stopped source holds its clock low.
  bit seeded = 1'b0;

  initial begin
    wait (seeded);
    #(0.1 + random_below(1000) / 100.0);
    forever begin
      #(adc_period_ns / 2.0);
      if (adc_source_on || adc_clk) adc_clk = ~adc_clk;
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", dsp_period_ns)) begin
      dsp_period_ns = 10.0;
    end
    $display("heze_demod_tb: dsp_clk period %0.3f ns", dsp_period_ns);
    wait (seeded);
    #(0.3 + random_below(1000) / 100.0);
    forever begin
      #(dsp_period_ns / 2.0);
      if (dsp_source_on || dsp_clk) dsp_clk = ~dsp_clk;
    end
  end

  initial begin
    wait (seeded);
    #(0.7 + random_below(900) / 100.0);
    forever begin
      #(DEC_PERIOD_NS / 2.0);
      if (dec_source_on || dec_clk) dec_clk = ~dec_clk;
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
  // APB master
  // ==========================================================================

  // Signals change on the falling edge, so no access races the DUT's flops
  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    paddr   = address;
    pwrite  = write;
    pwdata  = data;
    psel    = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    #(PCLK_PERIOD_NS / 4.0);
    if (pready !== 1'b1) begin
      fail($sformatf("pready is %b in the access phase at 0x%03h", pready, address));
    end
    read_data = prdata;
    error     = pslverr;

    // Idle just after the completing edge, so back-to-back calls are 40 ns apart
    @(posedge pclk);
    #(1.0);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error = 1'b0);
    logic [31:0] ignored;
    logic        error;
    apb_access(address, 1'b1, data, ignored, error);
    if (error !== expect_error) begin
      fail($sformatf("write 0x%03h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input bit expect_error = 1'b0);
    logic error;
    apb_access(address, 1'b0, '0, data, error);
    if (error !== expect_error) begin
      fail($sformatf("read 0x%03h: pslverr %b, expected %b", address, error, expect_error));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read 0x%03h: prdata unknown", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read 0x%03h = 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  task automatic wait_reload_done();
    logic [31:0] data;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(REG_CFG_RELOAD, data);
      if (!data[0]) return;
    end
    fail("CFG_RELOAD stays pending");
  endtask

  task automatic wait_snapshot_done();
    logic [31:0] data;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(REG_SNAPSHOT, data);
      if (!data[0]) return;
    end
    fail("SNAPSHOT stays pending");
  endtask

  task automatic snapshot();
    apb_write(REG_SNAPSHOT, 32'h1);
    wait_snapshot_done();
  endtask

  // ==========================================================================
  // APB outputs in every pclk cycle
  // ==========================================================================

  // Outside the cycle after a setup edge, pslverr is 0 and prdata holds. The
  // first check after presetn falls is skipped, since the reset clears prdata.
  bit          apb_setup_edge  = 1'b0;
  bit          apb_write_edge  = 1'b0;
  bit          apb_reset_seen  = 1'b1;
  logic [31:0] apb_prdata_last = '0;
  int          apb_idle_checks = 0;

  always @(negedge presetn) apb_reset_seen = 1'b1;

  always @(posedge pclk) begin
    apb_setup_edge = psel && !penable;
    apb_write_edge = psel && !penable && pwrite;
  end

  always @(negedge pclk) begin
    if (presetn === 1'b1 && !apb_reset_seen) begin
      if (apb_write_edge && prdata !== 32'h0) begin
        fail($sformatf("prdata 0x%08h after the setup edge of a write, expected 0", prdata));
      end
      if (!apb_setup_edge) begin
        apb_idle_checks++;
        if (prdata !== apb_prdata_last) begin
          fail($sformatf("prdata changed from 0x%08h to 0x%08h outside a setup edge", apb_prdata_last, prdata));
        end
        if (pslverr !== 1'b0) fail($sformatf("pslverr is %b outside an access phase", pslverr));
      end
    end
    apb_reset_seen  = presetn !== 1'b1;
    apb_prdata_last = prdata;
  end

  // ==========================================================================
  // Register checks
  // ==========================================================================

  // presetn keeps STOP_REQ, so a stop in force is expected there
  task automatic check_register_defaults(input logic [31:0] stop_request = 32'h0);
    apb_expect(REG_ID, ID_VALUE);
    for (int k = 0; k < CONFIG_COUNT; k++) begin
      apb_expect(CONFIG_ADDR[k], CONFIG_RESET[k]);
    end
    apb_expect(REG_STOP_REQ, stop_request);
  endtask

  task automatic check_status_cleared();
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_FRAME_COUNT, 32'h0);
    apb_expect(REG_DROP_COUNT, 32'h0);
    apb_expect(REG_FREQ_EST, 32'h0);
    apb_expect(REG_TIMING_ERROR, 32'h0);
  endtask

  // presetn at its minimum length, then a write whose setup phase falls on the
  // first edge that takes one, or on the edge before it, which must be refused
  task automatic pulse_presetn(input bit too_early, input logic [31:0] stop_request = 32'h0);
    @(posedge pclk);
    #(1.3);
    presetn = 1'b0;
    repeat (PCLK_RESET_MIN) @(posedge pclk);
    #(1.3);
    presetn = 1'b1;
    if (too_early) begin
      repeat (APB_FIRST_SETUP_EDGE - 2) @(posedge pclk);
      apb_write(REG_SCRAMBLE, 32'h0000_0155, 1'b1);
    end else begin
      repeat (APB_FIRST_SETUP_EDGE - 1) @(posedge pclk);
      apb_write(REG_SCRAMBLE, 32'h0000_0155);
    end
    apb_expect(REG_SCRAMBLE, too_early ? 32'h0 : 32'h0000_0155);
    apb_write(REG_SCRAMBLE, 32'h0);
    check_register_defaults(stop_request);
    check_status_cleared();
  endtask

  task automatic check_register_access();
    logic [31:0] data;
    logic [31:0] value;

    // read-only and unmapped
    apb_write(REG_ID, 32'hFFFF_FFFF, 1'b1);
    apb_expect(REG_ID, ID_VALUE);
    apb_write(REG_STOP_STATUS, 32'h7, 1'b1);
    apb_write(REG_STATUS, 32'h7, 1'b1);
    apb_write(REG_DROP_COUNT, 32'hFFFF, 1'b1);
    apb_read(12'h024, data, 1'b1);
    if (data !== 32'h0) fail($sformatf("unmapped 0x024 reads 0x%08h", data));
    apb_read(12'hFFC, data, 1'b1);
    if (data !== 32'h0) fail($sformatf("unmapped 0xFFC reads 0x%08h", data));
    apb_write(12'h100, 32'h1234_5678, 1'b1);
    apb_read(12'h005, data, 1'b1);
    apb_write(12'h006, 32'h0000_0011, 1'b1);
    apb_expect(REG_FRAME_CFG, CONFIG_RESET[0]);

    // configuration read back, then defaults restored
    for (int k = 0; k < CONFIG_COUNT; k++) begin
      value = random_word();
      apb_write(CONFIG_ADDR[k], value);
      apb_expect(CONFIG_ADDR[k], value & CONFIG_MASK[k]);
      apb_write(CONFIG_ADDR[k], CONFIG_RESET[k]);
    end

    // a second reload and a second snapshot queue behind the first
    apb_write(REG_CFG_RELOAD, 32'h1);
    apb_write(REG_CFG_RELOAD, 32'h1);
    apb_expect(REG_CFG_RELOAD, 32'h1, 32'h1);
    wait_reload_done();
    apb_write(REG_SNAPSHOT, 32'h1);
    apb_write(REG_SNAPSHOT, 32'h1);
    apb_expect(REG_SNAPSHOT, 32'h1, 32'h1);
    wait_snapshot_done();
    check_status_cleared();
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [39:0] stimulus [STIMULUS_MAX];
  logic [32:0] expected [EXPECTED_MAX];
  logic [31:0] case_meta [32];
  logic [43:0] case_writes [WRITES_MAX];

  string case_name;
  int    stimulus_count;
  int    expected_count;
  int    frame_symbols;
  int    data_symbols;
  int    write_count;
  int    frames_sent;
  int    reload_word;
  int    reload_frame_cfg;
  int    reload_frame_symbols;
  int    reload_data_symbols;
  int    reload_frames;
  int    short_frames;
  int    short_frames_left;
  real   case_adc_period_ns;
  real   case_symbol_rate;
  real   case_pl_rate;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int k = 0; k < 32; k++) case_meta[k] = '0;
    $readmemh({folder, "meta.hex"}, case_meta);
    stimulus_count = case_meta[0];
    expected_count = case_meta[1];
    frame_symbols  = case_meta[2];
    data_symbols   = case_meta[3];
    write_count    = case_meta[4];
    frames_sent    = case_meta[5];
    case_adc_period_ns = case_meta[6] == 0 ? ADC_PERIOD_NS : 1.0e6 / case_meta[6];
    case_symbol_rate   = case_meta[7] / 1000.0;
    reload_word          = case_meta[13];
    reload_frame_cfg     = case_meta[14];
    reload_frame_symbols = case_meta[15];
    reload_data_symbols  = case_meta[16];
    reload_frames        = case_meta[17];
    short_frames         = case_meta[18];
    short_frames_left    = short_frames;
    if (stimulus_count == 0 || stimulus_count > STIMULUS_MAX || expected_count > EXPECTED_MAX
        || data_symbols == 0 || write_count > WRITES_MAX) begin
      fail($sformatf("case %s: missing or bad meta.hex", name));
      finish_run();
    end
    $readmemh({folder, "adc.hex"}, stimulus, 0, stimulus_count - 1);
    if (expected_count > 0) begin
      $readmemh({folder, "link.hex"}, expected, 0, expected_count - 1);
    end
    if (write_count > 0) begin
      $readmemh({folder, "config.hex"}, case_writes, 0, write_count - 1);
    end
    $display("CASE %s: %0d adc words, %0d link words, frame %0d symbols, %0d data symbols",
             name, stimulus_count, expected_count, frame_symbols, data_symbols);
  endtask

  // Frames from reload_frames on, counted from the case's first frame start,
  // are of the type that the reload sets
  function automatic int frame_data_symbols(input int frame);
    if (reload_frames > 0 && frame >= reload_frames) return reload_data_symbols;
    return data_symbols;
  endfunction

  function automatic int frame_pl_symbols(input int frame);
    if (reload_frames > 0 && frame >= reload_frames) return reload_frame_symbols;
    return frame_symbols;
  endfunction

  // ==========================================================================
  // Stimulus driver
  // ==========================================================================
  bit stimulus_cyclic  = 1'b0;
  bit stimulus_running = 1'b0;
  bit stimulus_done    = 1'b0;
  bit stimulus_halt    = 1'b0;
  int stimulus_index   = 0;

  // The first word is lined up with the documented release of the adc domain.
  // adc_data changes on the falling edge, so every rising edge samples a settled word.
  task automatic drive_stimulus();
    int edge_count;
    stimulus_running = 1'b1;
    stimulus_done    = 1'b0;
    stimulus_halt    = 1'b0;
    stimulus_index   = 0;
    @(posedge adc_rst_n);
    edge_count = 0;
    while (edge_count < ADC_FIRST_SAMPLE_EDGE - 1) begin
      @(posedge adc_clk);
      edge_count++;
    end
    stimulus_index = 0;
    forever begin
      if (stimulus_index >= stimulus_count) begin
        if (!stimulus_cyclic) break;
        stimulus_index = 0;
      end
      @(negedge adc_clk);
      adc_data = stimulus[stimulus_index];
      @(posedge adc_clk);
      stimulus_index++;
      if (stimulus_halt) break;
    end
    @(negedge adc_clk);
    adc_data = '0;
    repeat (ADC_TAIL_EDGES) @(posedge adc_clk);
    if (!stimulus_cyclic) begin
      adc_source_on = 1'b0;
    end
    stimulus_running = 1'b0;
    stimulus_done    = 1'b1;
  endtask

  // Random words between cases, so a word taken too early cannot pass
  bit adc_quiet = 1'b0;

  always @(negedge adc_clk) begin
    if (!stimulus_running) adc_data = adc_quiet ? '0 : {random_word(), random_word()};
  end

  // ==========================================================================
  // Link scoreboard
  // ==========================================================================
  typedef enum int { MODE_EXACT, MODE_CUT, MODE_FREE } compare_mode_t;

  localparam int RESYNC_WORDS = 6;

  compare_mode_t sb_mode = MODE_EXACT;
  bit            sb_active = 1'b0;
  bit            sb_cut_allowed = 1'b0;
  bit            sb_drops_allowed = 1'b0;
  bit            sb_started = 1'b0;
  int            sb_short_frames = 0;
  int            sb_pointer = 0;
  int            sb_frame_length = 0;
  int            sb_words = 0;
  int            sb_case_words = 0;
  int            sb_frames = 0;
  int            sb_cuts = 0;
  int            sb_lost_words = 0;
  int            sb_dropped_frames = 0;
  int            sb_whole_frames = 0;
  int            sb_events = 0;
  logic [32:0]   sb_pending [$];
  real           sb_first_time [$];
  int            sb_first_word [$];

  function automatic bit is_frame_start(input int index);
    return expected[index][32];
  endfunction

  task automatic sb_begin_case();
    sb_mode           = MODE_EXACT;
    sb_active         = 1'b1;
    sb_cut_allowed    = 1'b0;
    sb_started        = 1'b0;
    sb_short_frames   = 0;
    sb_pointer        = 0;
    sb_frame_length   = 0;
    sb_case_words     = 0;
    sb_whole_frames   = 0;
    sb_events         = 0;
    sb_pending.delete();
    sb_first_time.delete();
    sb_first_word.delete();
  endtask

  // An event may cut the stream; dsp-side events leave nothing to compare
  // After a dsp-side event the chain may cut frames until it has found the
  // next header and refilled its segment ring, so three frames may end short
  task automatic sb_event(input bit free);
    $display("EVENT %0.1f ns: %s, after %0d words", now_ns(), free ? "stream restarts" : "stream cut", sb_words);
    sb_short_frames = free ? 3 : 1;
    sb_events++;
    if (free) begin
      sb_mode = MODE_FREE;
      sb_pending.delete();
    end else if (sb_mode == MODE_EXACT) begin
      sb_cut_allowed = 1'b1;
    end
  endtask

  task automatic sb_resolve();
    int size;
    int found;
    size  = sb_pending.size();
    found = -1;
    for (int q = sb_pointer; q + size <= expected_count && found < 0; q++) begin
      bit same;
      same = 1'b1;
      for (int k = 0; k < size && same; k++) begin
        if (expected[q + k] !== sb_pending[k]) same = 1'b0;
      end
      if (same && (!sb_drops_allowed || q == sb_pointer || is_frame_start(q) || sb_short_frames > 0)) begin
        found = q;
      end
    end
    if (found < 0) begin
      fail($sformatf("%0d words after a cut at word %0d are not in the expected stream (first %09h)",
                     size, sb_pointer, sb_pending[0]));
      sb_mode = MODE_FREE;
    end else begin
      if (found > sb_pointer) begin
        int affected;
        affected = 1;
        for (int q = sb_pointer + 1; q < found; q++) begin
          if (is_frame_start(q)) affected++;
        end
        sb_cuts++;
        sb_lost_words += found - sb_pointer;

        // A dec event ends the frame in flight and resumes at a frame start.
        // Only a frame start among the words lost in the crossing is skipped.
        if (!sb_drops_allowed) begin
          if (!is_frame_start(found)) begin
            fail($sformatf("the link resumed inside a frame, at word %0d, after a cut at word %0d", found,
                           sb_pointer));
          end
          for (int q = sb_pointer + CUT_LIMIT; q < found; q++) begin
            if (is_frame_start(q)) begin
              fail($sformatf("frame start at word %0d skipped after a cut at word %0d, beyond the %0d words of the crossing",
                             q, sb_pointer, CUT_LIMIT));
              break;
            end
          end
        end
        sb_dropped_frames += affected;
        $display("CUT %0.1f ns: %0d words skipped at word %0d, %0d frames touched",
                 now_ns(), found - sb_pointer, sb_pointer, affected);
      end
      sb_pointer = found + size;
      sb_mode    = MODE_EXACT;
      sb_cut_allowed = sb_drops_allowed;
    end
    sb_pending.delete();
  endtask

  task automatic sb_word(input logic [32:0] word);
    sb_words++;
    sb_case_words++;

    // framing
    if (word[32]) begin
      int ended;
      ended = frame_data_symbols(sb_first_time.size() - 1) / 2;
      if (sb_started && sb_short_frames == 0 && !sb_drops_allowed && sb_frame_length != ended) begin
        if (short_frames_left > 0) begin
          short_frames_left--;
          $display("SHORT %0.1f ns: frame of %0d words, as the case gives", now_ns(), sb_frame_length);
        end else begin
          fail($sformatf("frame of %0d words ended, expected %0d", sb_frame_length, ended));
        end
      end
      if (sb_started && sb_frame_length == ended) sb_whole_frames++;
      if (sb_started && sb_short_frames > 0) sb_short_frames--;
      sb_started        = 1'b1;
      sb_frame_length   = 1;
      sb_frames++;
      sb_first_time.push_back(now_ns());
      sb_first_word.push_back(sb_case_words);
    end else begin
      if (!sb_started && sb_mode != MODE_FREE && sb_short_frames == 0) begin
        fail($sformatf("word %09h before the first sym_first of the case", word));
      end
      sb_frame_length++;
      if (sb_started && sb_frame_length > frame_data_symbols(sb_first_time.size() - 1) / 2) begin
        fail($sformatf("frame longer than %0d words (duplicate or missing sym_first)",
                       frame_data_symbols(sb_first_time.size() - 1) / 2));
        sb_started = 1'b0;
      end
    end

    // content
    case (sb_mode)
      MODE_EXACT: begin
        if (sb_pointer < expected_count && word === expected[sb_pointer]) begin
          sb_pointer++;
        end else if (sb_cut_allowed) begin
          sb_mode = MODE_CUT;
          sb_pending.push_back(word);
        end else if (sb_pointer >= expected_count) begin
          fail($sformatf("word %0d (%09h) beyond the %0d expected", sb_pointer, word, expected_count));
          sb_pointer++;
        end else begin
          fail($sformatf("word %0d is %09h, expected %09h", sb_pointer, word, expected[sb_pointer]));
          sb_pointer++;
        end
      end
      MODE_CUT: begin
        sb_pending.push_back(word);
        if (sb_pending.size() >= RESYNC_WORDS) sb_resolve();
      end
      default: ;
    endcase
  endtask

  task automatic sb_flush();
    if (sb_mode == MODE_CUT && sb_pending.size() > 0) sb_resolve();
  endtask

  // ==========================================================================
  // Link monitor and sym_ready
  // ==========================================================================
  typedef enum int { READY_ALWAYS, READY_RANDOM, READY_LOW } ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  int unsigned ready_percent = 100;
  bit          held_valid = 1'b0;
  logic [32:0] held_word;
  int          dec_reset_quiet = 0;

  always @(posedge dec_clk) begin
    logic [32:0] word;
    word = {sym_first, sym_data};

    // nothing is offered from the dec pin's fall until 14 cycles after its rise,
    // one cycle ahead of the earliest release
    if (!dec_rst_n) dec_reset_quiet = 14;
    else if (dec_reset_quiet > 0) dec_reset_quiet--;
    if (dec_reset_quiet > 0 && sym_valid !== 1'b0 && sb_active) begin
      fail("sym_valid is not 0 while the dec domain is in reset");
    end

    // a word offered and not taken is held unchanged until accepted
    if (held_valid && dec_reset_quiet == 0) begin
      if (sym_valid !== 1'b1) fail("sym_valid withdrawn before the word was accepted");
      else if (word !== held_word) fail($sformatf("held word changed from %09h to %09h", held_word, word));
    end
    held_valid = sym_valid === 1'b1 && !sym_ready;
    held_word  = word;

    if (sym_valid === 1'b1 && sym_ready) begin
      if ($isunknown(word)) fail("unknown link word accepted");
      else if (sb_active) sb_word(word);
    end

    case (ready_mode)
      READY_ALWAYS: sym_ready <= 1'b1;
      READY_RANDOM: sym_ready <= random_below(100) < ready_percent;
      default:      sym_ready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // Pass-through bus
  // ==========================================================================
  logic [135:0] bbf_seen [2];
  int           bbf_edges  = 0;
  int           bbf_checks = 0;

  // bbf_out at an edge equals bbf_in at the edge two before
  always @(posedge dec_clk) begin
    if (bbf_edges >= 2) begin
      bbf_checks++;
      if (bbf_out !== bbf_seen[1]) begin
        fail($sformatf("bbf_out %034h, expected %034h", bbf_out, bbf_seen[1]));
      end
    end
    bbf_seen[1] = bbf_seen[0];
    bbf_seen[0] = bbf_in;
    if (bbf_edges < 2) bbf_edges++;
    bbf_in <= {random_word()[7:0], random_word(), random_word(), random_word(), random_word()};
  end

  // ==========================================================================
  // Waits with time limits
  // ==========================================================================

  task automatic wait_words(input int count, input real limit_us, input string what);
    int target;
    real start;
    target = sb_words + count;
    start  = now_ns();
    while (sb_words < target) begin
      @(posedge pclk);
      if (now_ns() - start > limit_us * 1000.0) begin
        fail($sformatf("%s: %0d of %0d link words within %0.0f us", what, sb_words - target + count,
                       count, limit_us));
        return;
      end
    end
  endtask

  task automatic wait_frames(input int count, input real limit_us, input string what);
    int target;
    real start;
    target = sb_frames + count;
    start  = now_ns();
    while (sb_frames < target) begin
      @(posedge pclk);
      if (now_ns() - start > limit_us * 1000.0) begin
        fail($sformatf("%s: %0d of %0d frames within %0.0f us", what, sb_frames - target + count,
                       count, limit_us));
        return;
      end
    end
  endtask

  task automatic wait_stop_ack(input int domain, input bit level, output int cycles);
    cycles = 0;
    while (stop_ack[domain] !== level) begin
      @(posedge pclk);
      cycles++;
      if (cycles > STOP_ACK_LIMIT * 20) begin
        fail($sformatf("stop_ack[%0d] not %b after %0d pclk cycles", domain, level, cycles));
        return;
      end
    end
  endtask

  task automatic wait_domains_running();
    int cycles;
    wait_stop_ack(1, 1'b0, cycles);
    wait_stop_ack(2, 1'b0, cycles);
  endtask

  // ==========================================================================
  // Case sequence
  // ==========================================================================

  task automatic write_case_config(input bit reload = 1'b1);
    for (int k = 0; k < write_count; k++) begin
      apb_write(case_writes[k][43:32], case_writes[k][31:0]);
    end
    for (int k = 0; k < write_count; k++) begin
      apb_expect(case_writes[k][43:32], case_writes[k][31:0]);
    end
    if (reload) begin
      apb_write(REG_CFG_RELOAD, 32'h1);
      wait_reload_done();
    end
  endtask

  // Frame-type reload in traffic, written once the adc word of the case has
  // been played. The case places it where its exact cycle does not matter.
  task automatic reload_in_traffic();
    wait (stimulus_running && stimulus_index >= reload_word);
    apb_write(REG_FRAME_CFG, reload_frame_cfg);
    apb_write(REG_CFG_RELOAD, 32'h1);
    wait_reload_done();
    $display("RELOAD %0.1f ns: FRAME_CFG 0x%08h from adc word %0d", now_ns(), reload_frame_cfg,
             reload_word);
  endtask

  // The adc domain is released last, so the chain sees the file from word 0
  task automatic begin_case(input string name, input bit cyclic, input bit reload = 1'b1);
    load_case(name);
    adc_period_ns   = case_adc_period_ns;
    adc_source_on   = 1'b1;
    stimulus_cyclic = cyclic;
    write_case_config(reload);
    wait_domains_running();
    sb_begin_case();
    fork
      drive_stimulus();
    join_none
    if (reload_word > 0) begin
      fork
        reload_in_traffic();
      join_none
    end
    @(negedge adc_clk);
    #(1.0);
    adc_rst_n = 1'b1;
  endtask

  task automatic drain_case(input real limit_us);
    real start;
    wait (stimulus_done);
    start = now_ns();
    while (sb_mode != MODE_FREE && sb_pointer < expected_count) begin
      @(posedge pclk);
      if (now_ns() - start > limit_us * 1000.0) break;
    end
    #(4000.0);
    sb_flush();
    if (sb_mode != MODE_FREE && sb_pointer < expected_count) begin
      fail($sformatf("case %s: %0d of %0d link words arrived", case_name, sb_pointer, expected_count));
    end
    if (sb_started && sb_frame_length == frame_data_symbols(sb_first_time.size() - 1) / 2) begin
      sb_whole_frames++;
    end

    // every frame sent must reach the link whole, unless a stall dropped it or
    // the model itself ends it short
    if (!sb_drops_allowed && sb_whole_frames < frames_sent - short_frames) begin
      fail($sformatf("case %s: %0d of %0d frames reached the link whole", case_name, sb_whole_frames,
                     frames_sent));
    end
    // PL symbol rate over whole frames, from the first to the last frame start
    case_pl_rate = 0.0;
    if (sb_first_time.size() >= 3) begin
      int  frames;
      real span_ns;
      real pl_symbols;
      frames     = sb_first_time.size();
      span_ns    = sb_first_time[frames - 1] - sb_first_time[0];
      pl_symbols = 0.0;
      for (int k = 0; k + 1 < frames; k++) begin
        pl_symbols += 2.0 * (sb_first_word[k + 1] - sb_first_word[k]) * frame_pl_symbols(k)
                      / frame_data_symbols(k);
      end
      case_pl_rate = pl_symbols / span_ns * 1000.0;
      $display("RATE %s: %0.2f Msym/s at the link, %0.2f Msym/s sent", case_name, case_pl_rate,
               case_symbol_rate);
      if (!sb_drops_allowed && short_frames == 0 && case_pl_rate < 0.995 * case_symbol_rate) begin
        fail($sformatf("case %s: %0.2f Msym/s at the link, below the %0.2f Msym/s sent", case_name,
                       case_pl_rate, case_symbol_rate));
      end
    end
    // status of a case run without events, as the model ends it
    if (sb_events == 0) begin
      snapshot();
      apb_expect(REG_STATUS, case_meta[8]);
      apb_expect(REG_FRAME_COUNT, case_meta[9]);
      apb_expect(REG_FREQ_EST, case_meta[10]);
      apb_expect(REG_TIMING_ERROR, case_meta[11]);
      if (case_meta[12][0]) apb_expect(REG_STATUS, 32'h2, 32'h2);
    end
    $display("CASE %s done: %0d words, %0d frame starts, %0d whole frames of %0d sent, %0d cuts", case_name,
             sb_case_words, sb_first_time.size(), sb_whole_frames, frames_sent, sb_cuts);
    sb_active = 1'b0;
  endtask

  // All domains back to reset before the next case
  task automatic reset_domains();
    stimulus_halt = 1'b1;
    wait (!stimulus_running);
    adc_rst_n = 1'b0;
    dsp_rst_n = 1'b0;
    dec_rst_n = 1'b0;
    adc_source_on = 1'b1;
    #(40.0 * ADC_PERIOD_NS);
    dsp_rst_n = 1'b1;
    dec_rst_n = 1'b1;
  endtask

  // Frame starts of the expected stream from the next word on
  function automatic int frames_left();
    int count;
    count = 0;
    for (int q = sb_pointer; q < expected_count; q++) begin
      if (is_frame_start(q)) count++;
    end
    return count;
  endfunction

  // A dec event ends the frame in flight, so a cyclic case is played again
  // from reset before its expected stream runs out
  task automatic replay_if_short(input int frames, input int words);
    if (frames_left() >= frames) return;
    $display("REPLAY %0.1f ns: %0d frame starts left in case %s", now_ns(), frames_left(), case_name);
    reset_domains();
    begin_case(case_name, 1'b1);
    wait_words(words, 300.0, $sformatf("%s played again", case_name));
  endtask

  task automatic run_case(input string name, input real limit_us);
    begin_case(name, 1'b0);
    drain_case(limit_us);
    reset_domains();
  endtask

  task automatic power_on(input real length_ns);
    #(length_ns);
    presetn   = 1'b1;
    dsp_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    repeat (APB_FIRST_SETUP_EDGE - 1) @(posedge pclk);
    check_register_defaults();
    check_status_cleared();
  endtask

  // ==========================================================================
  // Domain events
  // ==========================================================================

  task automatic pulse_reset(input int domain, input int cycles);
    case (domain)
      0: begin adc_rst_n = 1'b0; repeat (cycles) @(posedge adc_clk); #(1.3); adc_rst_n = 1'b1; end
      1: begin dsp_rst_n = 1'b0; repeat (cycles) @(posedge dsp_clk); #(1.3); dsp_rst_n = 1'b1; end
      2: begin dec_rst_n = 1'b0; repeat (cycles) @(posedge dec_clk); #(1.3); dec_rst_n = 1'b1; end
      default: begin presetn = 1'b0; repeat (cycles) @(posedge pclk); #(1.3); presetn = 1'b1; end
    endcase
  endtask

  task automatic stop_domain(input int domain, output int cycles);
    logic [31:0] request;
    apb_read(REG_STOP_REQ, request);
    apb_write(REG_STOP_REQ, request | (32'h1 << domain));
    wait_stop_ack(domain, 1'b1, cycles);
    if (cycles > STOP_ACK_LIMIT) begin
      fail($sformatf("stop of domain %0d acknowledged after %0d pclk cycles", domain, cycles));
    end
    apb_expect(REG_STOP_STATUS, 32'h1 << domain, 32'h1 << domain);
  endtask

  task automatic restart_domain(input int domain);
    logic [31:0] request;
    int          cycles;
    apb_read(REG_STOP_REQ, request);
    apb_write(REG_STOP_REQ, request & ~(32'h1 << domain));
    wait_stop_ack(domain, 1'b0, cycles);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // The rate counts data symbols between the first and last frame start and
  // scales them by the PL frame length over its data symbols
  task automatic test_workload();
    ready_mode    = READY_RANDOM;
    ready_percent = 90;
    begin_case("workload_16apsk", 1'b0);
    drain_case(400.0);
    $display("FIGURE msym_per_s %0.2f", case_pl_rate);
    if (case_pl_rate < 79.8) fail($sformatf("PL symbol rate %0.2f Msym/s is below 79.8", case_pl_rate));
    snapshot();
    apb_expect(REG_DROP_COUNT, 32'h0, 32'hFFFF);
  endtask

  // The 110 MHz speed grade: the workload's frames, channel and ready pattern
  // at 88 Msym/s, with dsp_clk at 9.091 ns and the other clocks unchanged
  task automatic test_workload_110();
    if (dsp_period_ns < 9.0 || dsp_period_ns > 9.182) begin
      fail($sformatf("dsp_clk period %0.3f ns, this run needs 9.091 ns", dsp_period_ns));
    end
    ready_mode    = READY_RANDOM;
    ready_percent = 90;
    begin_case("workload_16apsk_88", 1'b0);
    drain_case(400.0);
    $display("FIGURE msym_per_s_110 %0.2f", case_pl_rate);
    if (case_pl_rate < 87.8) fail($sformatf("PL symbol rate %0.2f Msym/s is below 87.8", case_pl_rate));
    snapshot();
    apb_expect(REG_DROP_COUNT, 32'h0, 32'hFFFF);
  endtask

  task automatic test_frames(input string names [$]);
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    foreach (names[k]) run_case(names[k], 400.0);
  endtask

  task automatic test_stalls();
    logic [31:0] data;
    int          drops_read;
    real         stall_start;
    sb_drops_allowed = 1'b1;
    ready_mode = READY_ALWAYS;
    begin_case("stall_32apsk", 1'b0);
    sb_cut_allowed = 1'b1;
    wait_words(300, 300.0, "words before the decoder stall");

    // hold the decoder off long enough to overflow 4,096 symbols, with
    // DROP_COUNT read every 2 us, so each drop is seen on its own
    ready_mode  = READY_LOW;
    drops_read  = 0;
    stall_start = now_ns();
    while (now_ns() - stall_start < 80000.0) begin
      snapshot();
      apb_read(REG_DROP_COUNT, data);
      if (data[15:0] < drops_read || data[15:0] > drops_read + 1) begin
        fail($sformatf("DROP_COUNT went from %0d to %0d in 2 us", drops_read, data[15:0]));
      end
      drops_read = data[15:0];
      #(2000.0);
    end
    $display("stall: DROP_COUNT %0d at the end of the stall", drops_read);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    #(20000.0);
    ready_mode = READY_ALWAYS;
    drain_case(300.0);
    snapshot();
    apb_read(REG_DROP_COUNT, data);
    $display("stall: DROP_COUNT %0d, frames missing at the link %0d", data[15:0], sb_dropped_frames);
    if (sb_dropped_frames == 0) fail("the stall dropped no frame");
    if (data[15:0] != sb_dropped_frames) begin
      fail($sformatf("DROP_COUNT %0d, the link lost %0d frames", data[15:0], sb_dropped_frames));
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    ready_mode = READY_ALWAYS;
    begin_case("events_32apsk", 1'b1);
    wait_words(400, 300.0, "resets before the first event");

    // dec reset alone: the dsp chain keeps its words, so the stream resumes after a cut
    sb_event(1'b0);
    pulse_reset(2, DEC_RESET_MIN);
    wait_words(400, 200.0, "words after the dec reset");

    // adc reset alone
    sb_event(1'b1);
    pulse_reset(0, ADC_RESET_MIN);
    wait_frames(2, 400.0, "frames after the adc reset");

    // dsp reset alone
    pulse_reset(1, DSP_RESET_MIN);
    wait_frames(2, 400.0, "frames after the dsp reset");

    // presetn alone, with an access in the first cycle after it, and one a cycle early
    pulse_presetn(1'b1);
    pulse_presetn(1'b0);
    write_case_config();
    wait_frames(2, 400.0, "frames after presetn");

    // Signal lost while the first header after a dsp reset is verified: the
    // stream turns to zeros when that frame starts at the link, a frame before
    // the second header. Three headers are missed and the search then runs for
    // more than 65,535 symbols, so FRAME_COUNT stays 1 and frame lock 0.
    sb_event(1'b1);
    pulse_reset(1, DSP_RESET_MIN);
    wait_frames(1, 400.0, "frame start after the dsp reset before the signal loss");
    adc_quiet     = 1'b1;
    stimulus_halt = 1'b1;
    wait (!stimulus_running);
    #(1000000.0);
    snapshot();
    apb_expect(REG_FRAME_COUNT, 32'h1);
    apb_expect(REG_STATUS, 32'h0, 32'h1);

    // Random words with SYNC_THRESHOLD 0: every local power peak is a header,
    // so frame synchronization locks and counts frames
    sb_event(1'b1);
    adc_quiet = 1'b0;
    apb_write(REG_SYNC_THRESHOLD, 32'h0);
    apb_write(REG_CFG_RELOAD, 32'h1);
    wait_reload_done();
    #(150000.0);
    snapshot();
    apb_read(REG_FRAME_COUNT, data);
    $display("resets: FRAME_COUNT %0d on random words with SYNC_THRESHOLD 0", data[15:0]);
    if (data[15:0] < 3) fail($sformatf("FRAME_COUNT %0d on random words with SYNC_THRESHOLD 0", data[15:0]));
    apb_expect(REG_STATUS, 32'h1, 32'h1);
    sb_active = 1'b0;
  endtask

  task automatic test_min_resets();
    ready_mode = READY_ALWAYS;
    begin_case("events_32apsk", 1'b1);
    wait_words(200, 300.0, "minimum resets before the first event");

    // dec resets over every phase of a symbol FIFO transfer
    for (int phase = 0; phase < 16; phase++) begin
      replay_if_short(3, 200);
      sb_event(1'b0);
      @(posedge dsp_clk);
      #(phase * dsp_period_ns / 4.0);
      pulse_reset(2, DEC_RESET_MIN);
      wait_words(40, 100.0, "words after a minimum dec reset");
    end

    // adc and dsp resets over every phase of a sample FIFO transfer
    sb_event(1'b1);
    for (int phase = 0; phase < 16; phase++) begin
      @(posedge adc_clk);
      #(phase * ADC_PERIOD_NS / 4.0);
      pulse_reset(phase % 2, phase % 2 == 0 ? ADC_RESET_MIN : DSP_RESET_MIN);
      #(600.0);
    end
    wait_frames(2, 400.0, "frames after the minimum adc and dsp resets");

    // every pin together at its minimum length
    fork
      pulse_reset(0, ADC_RESET_MIN);
      pulse_reset(1, DSP_RESET_MIN);
      pulse_reset(2, DEC_RESET_MIN);
      pulse_reset(3, PCLK_RESET_MIN);
    join
    repeat (APB_FIRST_SETUP_EDGE - 2) @(posedge pclk);
    check_register_defaults();
    write_case_config();
    wait_frames(2, 400.0, "frames after all resets together");

    stimulus_halt = 1'b1;
    wait (!stimulus_running);
    sb_active = 1'b0;
  endtask

  // The reload that a case normally requests is left out here, so only
  // presetn can bring the dsp copy back to the defaults
  task automatic test_presetn();
    ready_mode    = READY_RANDOM;
    ready_percent = 80;

    // one MODCOD write, presetn, then a stream at the defaults
    apb_write(REG_FRAME_CFG, 32'h0000_011C);
    apb_write(REG_CFG_RELOAD, 32'h1);
    wait_reload_done();
    pulse_presetn(1'b0);
    wait_reload_done();
    begin_case("default_qpsk", 1'b0, 1'b0);

    // presetn in mid-traffic with the defaults in place changes nothing
    wait_words(3000, 600.0, "presetn before the pulse in traffic");
    pulse_presetn(1'b0);
    drain_case(600.0);
    reset_domains();

    // two MODCOD writes, presetn, then the same stream again
    wait_domains_running();
    apb_write(REG_FRAME_CFG, 32'h0000_0118);
    apb_write(REG_CFG_RELOAD, 32'h1);
    wait_reload_done();
    apb_write(REG_FRAME_CFG, 32'h0000_011C);
    apb_write(REG_CFG_RELOAD, 32'h1);
    wait_reload_done();
    pulse_presetn(1'b0);
    wait_reload_done();
    begin_case("default_qpsk", 1'b0, 1'b0);
    drain_case(600.0);
    reset_domains();

    // presetn during a snapshot and during a reload: both are abandoned, and
    // the reload of the reset values that follows reaches the dsp domain
    wait_domains_running();
    apb_write(REG_SNAPSHOT, 32'h1);
    pulse_presetn(1'b0);
    wait_reload_done();
    apb_write(REG_FRAME_CFG, 32'h0000_011C);
    apb_write(REG_CFG_RELOAD, 32'h1);
    pulse_presetn(1'b0);
    wait_reload_done();
    begin_case("default_qpsk", 1'b0, 1'b0);
    drain_case(600.0);
  endtask

  // Earliest stop_ack in pclk cycles from the write's edge. The request pin
  // rises one pclk cycle after that edge, the domain's stopped register on the
  // 15th edge of its clock after the pin, and two pclk flops follow.
  function automatic int stop_ack_earliest(input int domain);
    real period;
    period = domain == 0 ? adc_period_ns : domain == 1 ? dsp_period_ns : DEC_PERIOD_NS;
    return int'($floor(14.0 * period / PCLK_PERIOD_NS)) + 3;
  endfunction

  // stop_ack is polled every nanosecond, so the pclk edge of its rise is known
  // exactly, and the dsp_clk edges up to it are counted. The request pin must
  // rise at once, so the domain must have been running for 8 pclk cycles.
  task automatic timed_stop(input logic [31:0] request, input int domain, output int cycles,
                            output int dsp_edges);
    real written;
    bit  dsp_last;
    apb_write(REG_STOP_REQ, request);
    written   = now_ns() - 1.0;
    dsp_edges = 0;
    dsp_last  = dsp_clk;
    while (stop_ack[domain] !== 1'b1) begin
      #(1.0);
      if (dsp_clk && !dsp_last) dsp_edges++;
      dsp_last = dsp_clk;
      if (now_ns() - written > 40 * STOP_ACK_LIMIT * PCLK_PERIOD_NS) begin
        fail($sformatf("stop_ack[%0d] not 1 after %0d pclk cycles", domain, 40 * STOP_ACK_LIMIT));
        break;
      end
    end
    cycles = int'($floor((now_ns() - written + 0.5) / PCLK_PERIOD_NS));
    if (cycles < stop_ack_earliest(domain)) begin
      fail($sformatf("stop of domain %0d acknowledged %0d pclk cycles after the write, before the earliest %0d",
                     domain, cycles, stop_ack_earliest(domain)));
    end
  endtask

  // A stop whose peers acknowledge at once still takes its 9-cycle wait, and
  // an adc stop waits for the dsp acknowledge however slow dsp_clk runs
  task automatic test_stop_timing();
    int  cycles;
    int  dsp_edges;
    real dsp_nominal_ns;

    // dsp alone, then dsp while adc and dec are stopped
    sb_event(1'b1);
    timed_stop(32'h2, 1, cycles, dsp_edges);
    $display("stops: dsp stop acknowledged %0d pclk cycles after the write", cycles);
    restart_domain(1);
    #(1000.0);
    apb_write(REG_STOP_REQ, 32'h5);
    wait_stop_ack(0, 1'b1, cycles);
    wait_stop_ack(2, 1'b1, cycles);
    timed_stop(32'h7, 1, cycles, dsp_edges);
    $display("stops: dsp stop with adc and dec stopped acknowledged %0d pclk cycles after the write", cycles);
    apb_write(REG_STOP_REQ, 32'h0);
    for (int domain = 0; domain < 3; domain++) wait_stop_ack(domain, 1'b0, cycles);
    #(1000.0);

    // adc with dsp_clk at 5 MHz: dsp needs three of its edges to see quiet
    // and answer, so the 9-cycle wait alone would acknowledge too early
    dsp_nominal_ns = dsp_period_ns;
    dsp_period_ns  = 200.0;
    #(500.0);
    timed_stop(32'h1, 0, cycles, dsp_edges);
    $display("stops: adc stop with dsp_clk at 5 MHz acknowledged after %0d pclk cycles and %0d dsp_clk edges",
             cycles, dsp_edges);
    if (dsp_edges < 3) fail($sformatf("adc stop acknowledged after %0d dsp_clk edges, before dsp could answer",
                                      dsp_edges));
    dsp_period_ns = dsp_nominal_ns;
    #(1000.0);
    restart_domain(0);
    wait_frames(2, 400.0, "frames after the timed stops");
  endtask

  task automatic test_stops();
    int          cycles;
    logic [32:0] held_before_stop;
    logic [31:0] data;
    ready_mode = READY_ALWAYS;
    begin_case("events_32apsk", 1'b1);
    wait_words(300, 300.0, "stops before the first stop");

    // dec stop and restart with the source kept running: bbf_out keeps its latency
    sb_event(1'b0);
    stop_domain(2, cycles);
    $display("stops: dec stop acknowledged in %0d pclk cycles", cycles);
    #(2000.0);
    restart_domain(2);
    wait_words(300, 200.0, "words after the dec restart");

    // dec stop with a word waiting on the link: it stays offered through the stop
    ready_mode = READY_LOW;
    #(500.0);
    held_before_stop = {sym_first, sym_data};
    if (sym_valid !== 1'b1) fail("no word offered with sym_ready low before the dec stop");
    sb_event(1'b0);
    stop_domain(2, cycles);
    #(1000.0);
    if (sym_valid !== 1'b1 || {sym_first, sym_data} !== held_before_stop) begin
      fail("the word offered before the dec stop was not held through it");
    end
    restart_domain(2);
    ready_mode = READY_ALWAYS;
    wait_words(300, 200.0, "words after the dec stop with sym_ready low");

    // dec stop with the source stopped and restarted, then a dec reset pulse in traffic
    sb_event(1'b0);
    stop_domain(2, cycles);
    dec_source_on = 1'b0;
    #(1500.0);
    dec_source_on = 1'b1;
    #(200.0);
    restart_domain(2);
    wait_words(300, 200.0, "words after the dec restart with its source stopped");
    sb_event(1'b0);
    pulse_reset(2, DEC_RESET_MIN + 7);
    wait_words(300, 200.0, "words after the dec reset");

    // dsp stop with the decoder stalled
    ready_mode = READY_LOW;
    #(3000.0);
    sb_event(1'b1);
    stop_domain(1, cycles);
    $display("stops: dsp stop with sym_ready low acknowledged in %0d pclk cycles", cycles);
    restart_domain(1);
    ready_mode = READY_ALWAYS;
    wait_frames(2, 400.0, "frames after the dsp stop with the decoder stalled");

    // dsp stop with each peer held in reset
    sb_event(1'b1);
    dec_rst_n = 1'b0;
    stop_domain(1, cycles);
    $display("stops: dsp stop with dec in reset acknowledged in %0d pclk cycles", cycles);
    dec_rst_n = 1'b1;
    restart_domain(1);
    sb_event(1'b1);
    adc_rst_n = 1'b0;
    stop_domain(1, cycles);
    $display("stops: dsp stop with adc in reset acknowledged in %0d pclk cycles", cycles);
    adc_rst_n = 1'b1;
    restart_domain(1);
    adc_rst_n = 1'b1;
    wait_frames(2, 400.0, "frames after the stops with a peer in reset");

    // each domain's reset pin pulsed while it is stopped with its source off
    for (int domain = 0; domain < 3; domain++) begin
      sb_event(1'b1);
      stop_domain(domain, cycles);
      case (domain)
        0: adc_source_on = 1'b0;
        1: dsp_source_on = 1'b0;
        default: dec_source_on = 1'b0;
      endcase
      #(300.0);
      case (domain)
        0: begin adc_rst_n = 1'b0; #(50.0); adc_rst_n = 1'b1; end
        1: begin dsp_rst_n = 1'b0; #(50.0); dsp_rst_n = 1'b1; end
        default: begin dec_rst_n = 1'b0; #(50.0); dec_rst_n = 1'b1; end
      endcase
      #(300.0);
      apb_expect(REG_STOP_STATUS, 32'h1 << domain, 32'h1 << domain);
      adc_source_on = 1'b1;
      dsp_source_on = 1'b1;
      dec_source_on = 1'b1;
      #(200.0);
      restart_domain(domain);
    end
    wait_frames(2, 400.0, "frames after the reset pins pulsed while stopped");

    // a snapshot and a reload wait while dsp is stopped and complete after it
    sb_event(1'b1);
    stop_domain(1, cycles);
    apb_write(REG_SNAPSHOT, 32'h1);
    apb_write(REG_CFG_RELOAD, 32'h1);
    #(2000.0);
    apb_expect(REG_SNAPSHOT, 32'h1, 32'h1);
    apb_expect(REG_CFG_RELOAD, 32'h1, 32'h1);
    restart_domain(1);
    wait_reload_done();
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(REG_SNAPSHOT, data);
      if (!data[0]) break;
    end
    if (data[0]) fail("SNAPSHOT still pending after the dsp restart");
    wait_frames(2, 400.0, "frames after the snapshot and reload in a dsp stop");

    // adc and dec stop together and restart together
    sb_event(1'b1);
    apb_write(REG_STOP_REQ, 32'h5);
    wait_stop_ack(0, 1'b1, cycles);
    wait_stop_ack(2, 1'b1, cycles);
    if (cycles > STOP_ACK_LIMIT) fail($sformatf("stop of adc and dec together took %0d pclk cycles", cycles));
    apb_expect(REG_STOP_STATUS, 32'h5, 32'h7);
    apb_write(REG_STOP_REQ, 32'h0);
    wait_stop_ack(0, 1'b0, cycles);
    wait_stop_ack(2, 1'b0, cycles);
    wait_frames(2, 400.0, "frames after adc and dec stopped together");

    // presetn during a dec stop keeps the request, so dec stays stopped
    // until its bit is written 0
    sb_event(1'b1);
    stop_domain(2, cycles);
    pulse_presetn(1'b0, 32'h4);
    repeat (40) @(posedge pclk);
    if (stop_ack !== 3'b100) fail($sformatf("stop_ack %b after presetn in a dec stop, expected 100", stop_ack));
    restart_domain(2);
    write_case_config();
    wait_frames(2, 400.0, "frames after presetn in a dec stop");

    test_stop_timing();

    stimulus_halt = 1'b1;
    wait (!stimulus_running);
    sb_active = 1'b0;
  endtask

  task automatic test_stop_cancel();
    int cycles;
    ready_mode = READY_ALWAYS;
    begin_case("events_32apsk", 1'b1);
    wait_words(300, 300.0, "stop_cancel before the first request");

    // A request cleared after 0 to 11 pclk cycles lands on each step of the
    // sequence. A dec request cleared before the stop completes (stop_ack never
    // rises) must lose no word; adc and dsp drop converter samples while frozen.
    for (int domain = 2; domain >= 0; domain--) begin
      if (domain < 2) sb_event(1'b1);
      for (int delay = 0; delay < 12; delay++) begin
        int cuts_before;
        bit stopped_seen;
        if (domain == 2) begin
          replay_if_short(3, 300);
          sb_event(1'b0);
        end
        cuts_before  = sb_cuts;
        stopped_seen = 1'b0;
        apb_write(REG_STOP_REQ, 32'h1 << domain);
        repeat (delay) begin
          @(posedge pclk);
          stopped_seen |= stop_ack[domain];
        end
        apb_write(REG_STOP_REQ, 32'h0);
        repeat (40) begin
          @(posedge pclk);
          stopped_seen |= stop_ack[domain];
        end
        wait_stop_ack(domain, 1'b0, cycles);
        if (stopped_seen) begin
          $display("stop_cancel: domain %0d request cleared after %0d pclk cycles, the stop completed",
                   domain, delay);
        end else begin
          $display("stop_cancel: domain %0d request cleared after %0d pclk cycles, cancelled", domain, delay);
        end
        if (domain == 2) begin
          wait_words(60, 100.0, "words after a cancelled dec stop");
          if (!stopped_seen && sb_cuts != cuts_before) fail("a dec request cancelled before the stop lost words");
        end
      end
    end

    // set, clear and set 40 ns apart, then the stop completes
    for (int domain = 0; domain < 3; domain++) begin
      apb_write(REG_STOP_REQ, 32'h1 << domain);
      apb_write(REG_STOP_REQ, 32'h0);
      apb_write(REG_STOP_REQ, 32'h1 << domain);
      wait_stop_ack(domain, 1'b1, cycles);
      apb_expect(REG_STOP_REQ, 32'h1 << domain);
      restart_domain(domain);
    end
    wait_frames(2, 400.0, "frames after the cancelled stops");

    stimulus_halt = 1'b1;
    wait (!stimulus_running);
    sb_active = 1'b0;
  endtask

  // Equalizer acquisition at a random carrier phase, first with the
  // configuration written while the dsp domain is held in reset, then after a
  // dsp reset of the minimum length. Both cases share one configuration.
  task automatic test_acquire();
    ready_mode = READY_ALWAYS;
    dsp_rst_n = 1'b0;
    load_case("acquire_32apsk_a");
    write_case_config(1'b0);
    dsp_rst_n = 1'b1;
    begin_case("acquire_32apsk_a", 1'b0, 1'b0);
    drain_case(400.0);

    stimulus_halt = 1'b1;
    wait (!stimulus_running);
    adc_rst_n = 1'b0;
    fork
      pulse_reset(1, DSP_RESET_MIN);
      pulse_reset(2, DEC_RESET_MIN);
    join
    begin_case("acquire_32apsk_b", 1'b0, 1'b0);
    drain_case(400.0);
  endtask

  // ==========================================================================
  // Frames cut by a dec stop or reset
  // ==========================================================================

  // Words taken at the link while an event is watched
  bit          cut_watch = 1'b0;
  logic [32:0] cut_words [$];

  always @(posedge dec_clk) begin
    if (cut_watch && sym_valid === 1'b1 && sym_ready) cut_words.push_back({sym_first, sym_data});
  end

  // Frames are counted from the case's first frame start
  task automatic wait_case_frame(input int frame);
    real start;
    start = now_ns();
    while (sb_first_time.size() < frame + 1) begin
      @(posedge pclk);
      if (now_ns() - start > 300000.0) begin
        fail($sformatf("frame %0d of case %s did not start within 300 us", frame, case_name));
        return;
      end
    end
  endtask

  // sym_ready falls once the link has taken the given words of the frame in
  // flight. The monitor may take one more word on the next edge.
  task automatic stall_at_word(input int word);
    while (sb_frame_length < word) @(negedge dec_clk);
    ready_mode = READY_LOW;
    repeat (4) @(posedge dec_clk);
  endtask

  // A dec stop, or dec_rst_n low for its minimum length, with sym_ready low.
  // sym_ready rises 1 us later, and a stop ends after that. The word held
  // through a stop is taken first, and the next word taken must start a frame.
  task automatic dec_cut(input bit pin_reset, input string what);
    logic [32:0] held;
    int          cycles;
    int          cuts_before;
    int          lost_before;
    int          resumed;
    if (sym_valid !== 1'b1) fail($sformatf("%s: no word offered with sym_ready low", what));
    held        = {sym_first, sym_data};
    cuts_before = sb_cuts;
    lost_before = sb_lost_words;
    cut_words.delete();
    cut_watch = 1'b1;
    sb_event(1'b0);
    if (pin_reset) begin
      pulse_reset(2, DEC_RESET_MIN);
      #(1000.0);
      ready_mode = READY_ALWAYS;
    end else begin
      stop_domain(2, cycles);
      #(1000.0);
      ready_mode = READY_ALWAYS;
      restart_domain(2);
    end
    wait_words(RESYNC_WORDS + 2, 200.0, $sformatf("%s: words after the event", what));
    cut_watch = 1'b0;

    resumed = pin_reset ? 0 : 1;
    if (!pin_reset && (cut_words.size() == 0 || cut_words[0] !== held)) begin
      fail($sformatf("%s: the word offered before the stop was not the first taken after it", what));
    end
    if (cut_words.size() <= resumed || !cut_words[resumed][32]) begin
      fail($sformatf("%s: the link resumed without sym_first (%09h)", what,
                     cut_words.size() > resumed ? cut_words[resumed] : 33'h0));
    end
    if (sb_cuts != cuts_before + 1) fail($sformatf("%s: no cut at the link", what));
    $display("dec_cuts: %s, %0d words skipped", what, sb_lost_words - lost_before);
  endtask

  // The tail of frame 0 and the head of frame 1 wait in the symbol FIFO
  task automatic cut_at_frame_end(input bit pin_reset);
    int words;
    int left;
    words = frame_data_symbols(0) / 2;
    wait_case_frame(0);
    left = 1 + random_below(7);
    stall_at_word(words - left - 1);
    $display("dec_cuts: sym_ready low with %0d words of frame 0 left", words - sb_frame_length);
    #(2500.0 * 1000.0 / case_symbol_rate);
    dec_cut(pin_reset, pin_reset ? "dec reset at a frame end" : "dec stop at a frame end");
  endtask

  // Sixteen words of one frame wait in the symbol FIFO
  task automatic cut_in_frame(input int frame, input bit pin_reset);
    int words;
    words = frame_data_symbols(frame) / 2;
    wait_case_frame(frame);
    stall_at_word(200 + random_below(words - 400));
    #(1000.0 + random_below(3000));
    dec_cut(pin_reset, pin_reset ? "dec reset in a frame" : "dec stop in a frame");
  endtask

  // Every word of the case after the last cut reaches the link
  task automatic finish_cut_case();
    real start;
    wait (stimulus_done);
    start = now_ns();
    while (sb_mode != MODE_FREE && sb_pointer < expected_count && now_ns() - start < 300000.0) begin
      @(posedge pclk);
    end
    #(4000.0);
    sb_flush();
    if (sb_mode == MODE_FREE || sb_pointer != expected_count) begin
      fail($sformatf("case %s: the link ended at word %0d of %0d", case_name, sb_pointer, expected_count));
    end
    snapshot();
    apb_expect(REG_DROP_COUNT, 32'h0, 32'hFFFF);
    $display("CASE %s done: %0d words, %0d frame starts, %0d cuts", case_name, sb_case_words,
             sb_first_time.size(), sb_cuts);
    sb_active = 1'b0;
  endtask

  // short_8psk_clean: a stall from the last words of frame 0 into frame 1,
  // then a dec stop, and again with a dec reset; then stalls of 1 to 4 us in
  // frames 0 and 1, the first followed by a stop and the second by a reset
  task automatic test_dec_cuts();
    ready_mode = READY_ALWAYS;
    for (int variant = 0; variant < 2; variant++) begin
      begin_case("short_8psk_clean", 1'b0);
      cut_at_frame_end(variant == 1);
      finish_cut_case();
      reset_domains();
    end
    begin_case("short_8psk_clean", 1'b0);
    cut_in_frame(0, 1'b0);
    cut_in_frame(1, 1'b1);
    finish_cut_case();
  endtask

  // ==========================================================================
  // Ends of the SYMBOL_STEP range
  // ==========================================================================

  // TIMING_ERROR is read every 2 us from the first frame start of a case to the
  // end of its stimulus. The rate on air equals the programmed step, so the
  // mean must lie near 0. A loop held at a step limit reads thousands.
  localparam real STEP_RANGE_READ_NS    = 2000.0;
  localparam int  STEP_RANGE_MEAN_LIMIT = 512;

  task automatic test_step_range();
    string names [$];
    names = '{"range_95_8psk", "range_94_9_8psk", "range_47_5_8psk"};
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    foreach (names[k]) begin
      logic [31:0] data;
      int          frames_before;
      int          reads;
      longint      total;
      real         mean;
      begin_case(names[k], 1'b0);
      frames_before = sb_frames;
      reads = 0;
      total = 0;
      wait (sb_frames > frames_before || stimulus_done);
      while (!stimulus_done) begin
        snapshot();
        apb_read(REG_TIMING_ERROR, data);
        total += longint'($signed(data[15:0]));
        reads++;
        #(STEP_RANGE_READ_NS);
      end
      drain_case(400.0);
      mean = reads == 0 ? 0.0 : real'(total) / reads;
      $display("TIMING_ERROR %s: mean %0.1f over %0d reads", names[k], mean, reads);
      if (reads < 10 || mean > STEP_RANGE_MEAN_LIMIT || mean < -STEP_RANGE_MEAN_LIMIT) begin
        fail($sformatf("case %s: TIMING_ERROR mean %0.1f over %0d reads, limit %0d", names[k], mean,
                       reads, STEP_RANGE_MEAN_LIMIT));
      end
      reset_domains();
    end
    stimulus_halt = 1'b1;
    wait (!stimulus_running);
    sb_active = 1'b0;
  endtask

  task automatic test_step_range_110();
    if (dsp_period_ns < 9.0 || dsp_period_ns > 9.182) begin
      fail($sformatf("dsp_clk period %0.3f ns, this run needs 9.091 ns", dsp_period_ns));
    end
    test_step_range();
  endtask

  // ==========================================================================
  // Carrier loop re-acquisition
  // ==========================================================================
  // Cases with a carrier step, false headers first or MODCOD switches. The
  // loop must be locked before each event, show STATUS[1] at 0 after it, and
  // end locked within the fine range of the offset on air. A step of one
  // alias of the fine range (carrier_alias), which the slopes of fine mode
  // cannot see, must also make STATUS[1] fall.
  localparam int  CARRIER_FINE_LSB = 22;
  localparam real CARRIER_FALL_US  = 600.0;
  localparam real CARRIER_POLL_NS  = 2000.0;

  bit carrier_events_done;

  task automatic carrier_expect_fall(input string event_name);
    logic [31:0] data;
    real         start;
    start = now_ns();
    forever begin
      snapshot();
      apb_read(REG_STATUS, data);
      if (!data[1]) begin
        $display("CARRIER %0.1f ns: STATUS 0x%08h after %s", now_ns(), data, event_name);
        return;
      end
      if (now_ns() - start > CARRIER_FALL_US * 1000.0) begin
        fail($sformatf("case %s: STATUS[1] still 1 %0.0f us after %s", case_name, CARRIER_FALL_US,
                       event_name));
        return;
      end
      #(CARRIER_POLL_NS);
    end
  endtask

  // New FRAME_CFG with the case's SCRAMBLE and gains, then a reload
  task automatic carrier_switch(input int word, input logic [31:0] frame_cfg);
    wait (stimulus_running && stimulus_index >= word);
    snapshot();
    apb_expect(REG_STATUS, 32'h2, 32'h2);
    apb_write(REG_FRAME_CFG, frame_cfg);
    for (int k = 0; k < write_count; k++) begin
      if (case_writes[k][43:32] != REG_FRAME_CFG) apb_write(case_writes[k][43:32], case_writes[k][31:0]);
    end
    apb_write(REG_CFG_RELOAD, 32'h1);
    wait_reload_done();
    $display("SWITCH %0.1f ns: FRAME_CFG 0x%08h from adc word %0d", now_ns(), frame_cfg, word);
  endtask

  task automatic carrier_events();
    if (case_meta[22] != 0) begin
      wait (stimulus_running && stimulus_index >= case_meta[22]);
      snapshot();
      apb_expect(REG_STATUS, 32'h2, 32'h2);
      carrier_expect_fall("the carrier step");
    end
    for (int k = 0; k < case_meta[23]; k++) begin
      carrier_switch(case_meta[24 + 2 * k], case_meta[25 + 2 * k]);
      carrier_expect_fall($sformatf("switch %0d", k + 1));
    end
    carrier_events_done = 1'b1;
  endtask

  task automatic test_carrier(input string name);
    logic [31:0] data;
    int          error;
    ready_mode          = READY_RANDOM;
    ready_percent       = 70;
    carrier_events_done = 1'b0;
    begin_case(name, 1'b0);
    if (case_meta[20] != 1) fail($sformatf("case %s has no carrier targets", name));
    fork
      carrier_events();
    join_none
    wait (carrier_events_done);
    drain_case(400.0);
    snapshot();
    apb_expect(REG_STATUS, 32'h2, 32'h2);
    apb_read(REG_FREQ_EST, data);
    error = int'($signed(data[15:0])) - int'($signed(case_meta[21][15:0]));
    $display("CARRIER %s: FREQ_EST %0d, offset on air %0d", name, $signed(data[15:0]),
             $signed(case_meta[21][15:0]));
    if (error > CARRIER_FINE_LSB || error < -CARRIER_FINE_LSB) begin
      fail($sformatf("case %s: FREQ_EST %0d is %0d from the offset on air", name, $signed(data[15:0]),
                     error));
    end
    reset_domains();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    string names [$];
    real   watchdog_us;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    seeded = 1'b1;
    $display("heze_demod_tb: test %s, seed %0d", test_name, seed);

    watchdog_us = (test_name == "carrier_alias") ? 5000.0 :
                  (test_name == "resets" || test_name == "carrier_switch") ? 3000.0 : 2000.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    if (test_name == "min_resets") power_on(ADC_RESET_MIN * ADC_PERIOD_NS + 20.0);
    else power_on(200.0);
    check_register_access();

    case (test_name)
      "workload":      test_workload();
      "workload_110":  test_workload_110();
      "frames_short":  begin names = '{"short_qpsk", "short_8psk", "short_16apsk", "short_32apsk"}; test_frames(names); end
      "frames_psk":    begin
        names = '{"normal_qpsk", "normal_8psk", "short_qpsk_clean", "short_8psk_clean", "fullrate_8psk"};
        test_frames(names);
      end
      "frames_apsk":   begin
        names = '{"normal_16apsk", "normal_32apsk", "short_16apsk_45", "short_16apsk_56", "short_16apsk_89",
                  "short_32apsk_45", "reload_32apsk", "short_32apsk_29"};
        test_frames(names);
      end
      "fullrate":      begin names = '{"fullrate_8psk"}; test_frames(names); end
      "offsets":       begin names = '{"offset_qpsk_low", "offset_32apsk_high", "jump_32apsk"}; test_frames(names); end
      "acquire":       test_acquire();
      "relock":        begin names = '{"relock_8psk", "relock_32apsk"}; test_frames(names); end
      "cma_lengths":   begin names = '{"cma_8psk_1024", "cma_8psk_1400"}; test_frames(names); end
      "stall":         test_stalls();
      "resets":        test_resets();
      "min_resets":    test_min_resets();
      "presetn":       test_presetn();
      "stops":         test_stops();
      "stop_cancel":   begin test_stop_cancel(); reset_domains(); test_dec_cuts(); end
      "dec_cuts":      test_dec_cuts();
      "step_range":    test_step_range();
      "step_range_110": test_step_range_110();
      "carrier_step":         test_carrier("step_8psk");
      "carrier_false_header": test_carrier("false_header_8psk");
      "carrier_switch":       test_carrier("switch_8psk");
      "carrier_alias":        test_carrier("alias_8psk");
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    if (bbf_checks == 0) fail("bbf_out was never checked");
    $display("bbf_out checked on %0d dec_clk edges", bbf_checks);
    if (apb_idle_checks == 0) fail("prdata and pslverr were never checked outside a transfer");
    $display("prdata and pslverr checked in %0d pclk cycles outside a transfer", apb_idle_checks);
    finish_run();
  end

endmodule
