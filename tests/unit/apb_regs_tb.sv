// ----------------------------------------------------------------------------
// apb_regs_tb.sv  Register map, reload, snapshot and stop handshakes
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// Stand-in for one clock_control: stop sequence, 8-cycle restart stretch,
// reset state stopped, gate enable latched while the clock is low. The
// request synchronizer resets to 1, so a pin reset keeps a requested stop.
module tb_stop_responder (
  input  logic clk,
  input  logic pin_rst_n,
  input  logic stop_req,
  output logic stopped,
  output logic domain_rst_n,
  output logic gclk
);

  typedef enum logic [1:0] {RUN, STOPPING, HALTED, RESTART} state_t;

  state_t     state;
  logic [3:0] count;
  logic       request;
  logic       request_meta;
  logic       gate_en;
  logic       gate_latched;

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      request_meta <= 1'b1;
      request      <= 1'b1;
      state        <= HALTED;
      count        <= 4'd0;
      stopped      <= 1'b1;
      domain_rst_n <= 1'b0;
      gate_en      <= 1'b0;
    end else begin
      request_meta <= stop_req;
      request      <= request_meta;
      case (state)
        RUN: begin
          if (request) begin
            state <= STOPPING;
            count <= 4'd7;
          end
        end
        STOPPING: begin
          if (!request) begin
            state <= RUN;
          end else if (count == 4'd0) begin
            state        <= HALTED;
            gate_en      <= 1'b0;
            domain_rst_n <= 1'b0;
            stopped      <= 1'b1;
          end else begin
            count <= count - 4'd1;
          end
        end
        HALTED: begin
          if (!request) begin
            state   <= RESTART;
            gate_en <= 1'b1;
            count   <= 4'd8;
          end
        end
        RESTART: begin
          if (count == 4'd1) begin
            state        <= RUN;
            domain_rst_n <= 1'b1;
            stopped      <= 1'b0;
          end else begin
            count <= count - 4'd1;
          end
        end
      endcase
    end
  end

  always_latch begin
    if (!clk) begin
      gate_latched = gate_en;
    end
  end

  assign gclk = clk & gate_latched;

endmodule

module tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic pclk    = 1'b0;
  logic adc_clk = 1'b0;
  logic dsp_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic presetn   = 1'b0;
  logic adc_rst_n = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic dec_rst_n = 1'b0;

  always #10    pclk    = ~pclk;
  always #5.263 adc_clk = ~adc_clk;
  always #5.131 dsp_clk = ~dsp_clk;
  always #4.545 dec_clk = ~dec_clk;

  logic pclk_rst_n;
  logic stop_rst_n;

  reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (1'b0),
    .rst_n_out (pclk_rst_n)
  );

  // As at the top: every reset pin low together
  reset_sync u_stop_reset (
    .clk       (pclk),
    .rst_n_in  (presetn | adc_rst_n | dsp_rst_n | dec_rst_n),
    .test_mode (1'b0),
    .rst_n_out (stop_rst_n)
  );

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic [4:0]  cfg_modcod;
  logic        cfg_short;
  logic [17:0] cfg_gold_n;
  logic [31:0] cfg_step;
  logic [3:0]  cfg_tr_kp;
  logic [4:0]  cfg_tr_ki;
  logic [3:0]  cfg_cr_kf;
  logic [3:0]  cfg_cr_kp;
  logic [3:0]  cfg_eq_mu_cma;
  logic [3:0]  cfg_eq_mu_lms;
  logic [15:0] cfg_eq_cma_len;
  logic [15:0] cfg_fs_threshold;

  logic [4:0]  dsp_modcod;
  logic        dsp_short;
  logic [17:0] dsp_gold_n;
  logic [31:0] dsp_step;
  logic [3:0]  dsp_tr_kp;
  logic [4:0]  dsp_tr_ki;
  logic [3:0]  dsp_cr_kf;
  logic [3:0]  dsp_cr_kp;
  logic [3:0]  dsp_eq_mu_cma;
  logic [3:0]  dsp_eq_mu_lms;
  logic [15:0] dsp_eq_cma_len;
  logic [15:0] dsp_fs_threshold;

  logic        reload_req;
  logic        reload_ack;
  logic        snap_req;
  logic        snap_ack;
  logic        snap_frame_lock;
  logic        snap_freq_lock;
  logic        snap_eq_dd;
  logic [15:0] snap_frames;
  logic [15:0] snap_dropped;
  logic [15:0] snap_freq;
  logic [15:0] snap_timing;

  logic        live_frame_lock = 1'b0;
  logic        live_freq_lock  = 1'b0;
  logic        live_eq_dd      = 1'b0;
  logic [15:0] live_frames     = 16'd0;
  logic [15:0] live_dropped    = 16'd0;
  logic [15:0] live_freq       = 16'd0;
  logic [15:0] live_timing     = 16'd0;

  logic [2:0]  stop_req;
  logic [2:0]  stopped;
  logic [2:0]  stop_ack;
  logic        dsp_gclk;
  logic        dsp_domain_rst_n;
  logic        adc_domain_rst_n;
  logic        dec_domain_rst_n;
  logic        adc_gclk;
  logic        dec_gclk;

  apb_regs dut (
    .pclk             (pclk),
    .rst_n            (pclk_rst_n),
    .stop_rst_n       (stop_rst_n),
    .paddr            (paddr),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .cfg_modcod       (cfg_modcod),
    .cfg_short        (cfg_short),
    .cfg_gold_n       (cfg_gold_n),
    .cfg_step         (cfg_step),
    .cfg_tr_kp        (cfg_tr_kp),
    .cfg_tr_ki        (cfg_tr_ki),
    .cfg_cr_kf        (cfg_cr_kf),
    .cfg_cr_kp        (cfg_cr_kp),
    .cfg_eq_mu_cma    (cfg_eq_mu_cma),
    .cfg_eq_mu_lms    (cfg_eq_mu_lms),
    .cfg_eq_cma_len   (cfg_eq_cma_len),
    .cfg_fs_threshold (cfg_fs_threshold),
    .reload_req       (reload_req),
    .reload_ack       (reload_ack),
    .snap_req         (snap_req),
    .snap_ack         (snap_ack),
    .snap_frame_lock  (snap_frame_lock),
    .snap_freq_lock   (snap_freq_lock),
    .snap_eq_dd       (snap_eq_dd),
    .snap_frames      (snap_frames),
    .snap_dropped     (snap_dropped),
    .snap_freq        (snap_freq),
    .snap_timing      (snap_timing),
    .stop_req         (stop_req),
    .stopped          (stopped),
    .dsp_in_reset     (!dsp_domain_rst_n),
    .stop_ack         (stop_ack)
  );

  config_shadow u_config_shadow (
    .clk              (dsp_gclk),
    .rst_n            (dsp_domain_rst_n),
    .reload_req       (reload_req),
    .reload_ack       (reload_ack),
    .cfg_modcod       (cfg_modcod),
    .cfg_short        (cfg_short),
    .cfg_gold_n       (cfg_gold_n),
    .cfg_step         (cfg_step),
    .cfg_tr_kp        (cfg_tr_kp),
    .cfg_tr_ki        (cfg_tr_ki),
    .cfg_cr_kf        (cfg_cr_kf),
    .cfg_cr_kp        (cfg_cr_kp),
    .cfg_eq_mu_cma    (cfg_eq_mu_cma),
    .cfg_eq_mu_lms    (cfg_eq_mu_lms),
    .cfg_eq_cma_len   (cfg_eq_cma_len),
    .cfg_fs_threshold (cfg_fs_threshold),
    .dsp_modcod       (dsp_modcod),
    .dsp_short        (dsp_short),
    .dsp_gold_n       (dsp_gold_n),
    .dsp_step         (dsp_step),
    .dsp_tr_kp        (dsp_tr_kp),
    .dsp_tr_ki        (dsp_tr_ki),
    .dsp_cr_kf        (dsp_cr_kf),
    .dsp_cr_kp        (dsp_cr_kp),
    .dsp_eq_mu_cma    (dsp_eq_mu_cma),
    .dsp_eq_mu_lms    (dsp_eq_mu_lms),
    .dsp_eq_cma_len   (dsp_eq_cma_len),
    .dsp_fs_threshold (dsp_fs_threshold)
  );

  status_snapshot u_status_snapshot (
    .clk             (dsp_gclk),
    .rst_n           (dsp_domain_rst_n),
    .scan_en         (1'b0),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .live_frame_lock (live_frame_lock),
    .live_freq_lock  (live_freq_lock),
    .live_eq_dd      (live_eq_dd),
    .live_frames     (live_frames),
    .live_dropped    (live_dropped),
    .live_freq       (live_freq),
    .live_timing     (live_timing),
    .snap_frame_lock (snap_frame_lock),
    .snap_freq_lock  (snap_freq_lock),
    .snap_eq_dd      (snap_eq_dd),
    .snap_frames     (snap_frames),
    .snap_dropped    (snap_dropped),
    .snap_freq       (snap_freq),
    .snap_timing     (snap_timing)
  );

  tb_stop_responder u_adc_control (
    .clk          (adc_clk),
    .pin_rst_n    (adc_rst_n),
    .stop_req     (stop_req[0]),
    .stopped      (stopped[0]),
    .domain_rst_n (adc_domain_rst_n),
    .gclk         (adc_gclk)
  );

  tb_stop_responder u_dsp_control (
    .clk          (dsp_clk),
    .pin_rst_n    (dsp_rst_n),
    .stop_req     (stop_req[1]),
    .stopped      (stopped[1]),
    .domain_rst_n (dsp_domain_rst_n),
    .gclk         (dsp_gclk)
  );

  tb_stop_responder u_dec_control (
    .clk          (dec_clk),
    .pin_rst_n    (dec_rst_n),
    .stop_req     (stop_req[2]),
    .stopped      (stopped[2]),
    .domain_rst_n (dec_domain_rst_n),
    .gclk         (dec_gclk)
  );

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ID             = 12'h000;
  localparam logic [11:0] FRAME_CFG      = 12'h004;
  localparam logic [11:0] SCRAMBLE       = 12'h008;
  localparam logic [11:0] SYMBOL_STEP    = 12'h00C;
  localparam logic [11:0] TIMING_GAIN    = 12'h010;
  localparam logic [11:0] CARRIER_GAIN   = 12'h014;
  localparam logic [11:0] EQ_GAIN        = 12'h018;
  localparam logic [11:0] SYNC_THRESHOLD = 12'h01C;
  localparam logic [11:0] CFG_RELOAD     = 12'h020;
  localparam logic [11:0] STOP_REQ       = 12'h030;
  localparam logic [11:0] STOP_STATUS    = 12'h034;
  localparam logic [11:0] SNAPSHOT       = 12'h040;
  localparam logic [11:0] STATUS         = 12'h044;
  localparam logic [11:0] FRAME_COUNT    = 12'h048;
  localparam logic [11:0] DROP_COUNT     = 12'h04C;
  localparam logic [11:0] FREQ_EST       = 12'h050;
  localparam logic [11:0] TIMING_ERROR   = 12'h054;

  typedef struct {
    logic [11:0] addr;
    logic        writable;
    logic [31:0] mask;
    logic [31:0] reset;
  } reg_t;

  reg_t regs [17] = '{
    '{ID,             1'b0, 32'hFFFF_FFFF, 32'h4845_5A44},
    '{FRAME_CFG,      1'b1, 32'h0000_011F, 32'h0000_0004},
    '{SCRAMBLE,       1'b1, 32'h0003_FFFF, 32'h0000_0000},
    '{SYMBOL_STEP,    1'b1, 32'hFFFF_FFFF, 32'h0130_0000},
    '{TIMING_GAIN,    1'b1, 32'h0000_1F0F, 32'h0000_0C06},
    '{CARRIER_GAIN,   1'b1, 32'h0000_0F0F, 32'h0000_0406},
    '{EQ_GAIN,        1'b1, 32'hFFFF_0F0F, 32'h1000_090A},
    '{SYNC_THRESHOLD, 1'b1, 32'h0000_FFFF, 32'h0000_2000},
    '{CFG_RELOAD,     1'b1, 32'h0000_0000, 32'h0000_0000},
    '{STOP_REQ,       1'b1, 32'h0000_0007, 32'h0000_0000},
    '{STOP_STATUS,    1'b0, 32'h0000_0007, 32'h0000_0000},
    '{SNAPSHOT,       1'b1, 32'h0000_0000, 32'h0000_0000},
    '{STATUS,         1'b0, 32'h0000_0007, 32'h0000_0000},
    '{FRAME_COUNT,    1'b0, 32'h0000_FFFF, 32'h0000_0000},
    '{DROP_COUNT,     1'b0, 32'h0000_FFFF, 32'h0000_0000},
    '{FREQ_EST,       1'b0, 32'h0000_FFFF, 32'h0000_0000},
    '{TIMING_ERROR,   1'b0, 32'h0000_FFFF, 32'h0000_0000}
  };

  int errors = 0;

  task automatic fail(string message);
    $display("%0d ns: %s", $time, message);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // APB transfers
  // --------------------------------------------------------------------------
  // One master process drives the bus and checks each response, and the
  // tasks below hand it one transfer at a time
  logic [11:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        request_want_error;
  logic        request_check_data;
  logic [31:0] request_want_data;
  logic        request_pending = 1'b0;
  logic [31:0] response_rdata;
  logic [2:0]  stop_written = 3'd0;

  always begin
    wait (request_pending);
    @(posedge pclk);
    #1;
    paddr   = request_addr;
    pwrite  = request_write;
    pwdata  = request_wdata;
    psel    = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    if (pready !== 1'b1) begin
      fail("pready low");
    end
    if (pslverr !== request_want_error) begin
      fail($sformatf("%s %03h: pslverr %b, expected %b", request_write ? "write" : "read",
                     request_addr, pslverr, request_want_error));
    end
    if (request_check_data && prdata !== request_want_data) begin
      fail($sformatf("read %03h: %08h, expected %08h", request_addr, prdata, request_want_data));
    end
    response_rdata = prdata;
    if (request_write && request_addr == STOP_REQ && pslverr === 1'b0) begin
      stop_written = request_wdata[2:0];
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    request_pending = 1'b0;
  end

  task automatic apb_access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                            input logic want_error, input logic check_data, input logic [31:0] want_data);
    request_addr       = addr;
    request_write      = write;
    request_wdata      = wdata;
    request_want_error = want_error;
    request_check_data = check_data;
    request_want_data  = want_data;
    request_pending    = 1'b1;
    wait (!request_pending);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic want_error = 1'b0);
    apb_access(addr, 1'b1, data, want_error, 1'b0, 32'd0);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input logic want_error = 1'b0);
    apb_access(addr, 1'b0, 32'd0, want_error, 1'b0, 32'd0);
    data = response_rdata;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want);
    apb_access(addr, 1'b0, 32'd0, 1'b0, 1'b1, want);
  endtask

  // Poll a pending bit until it reads 0, returns the pclk cycles taken
  task automatic wait_clear(input logic [11:0] addr, input int limit, output int taken);
    logic [31:0] data;
    taken = 0;
    do begin
      apb_read(addr, data);
      taken += 3;
    end while (data[0] && taken < limit);
    if (data[0]) begin
      fail($sformatf("%03h still pending after %0d pclk cycles", addr, taken));
    end
  endtask

  task automatic wait_stop_status(input logic [2:0] want, input int limit);
    logic [31:0] data;
    int          taken;
    taken = 0;
    do begin
      apb_read(STOP_STATUS, data);
      taken += 3;
    end while (data[2:0] !== want && taken < limit);
    if (data[2:0] !== want) begin
      fail($sformatf("STOP_STATUS %0b, expected %0b", data[2:0], want));
    end
    if (stop_ack !== want) begin
      fail($sformatf("stop_ack %0b, expected %0b", stop_ack, want));
    end
  endtask

  task automatic pulse_presetn();
    @(negedge pclk);
    presetn = 1'b0;
    repeat ($urandom_range(1, 4)) @(posedge pclk);
    #3;
    presetn = 1'b1;
    wait (pclk_rst_n == 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Configuration images
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [4:0]  modcod;
    logic        short_frame;
    logic [17:0] gold_n;
    logic [31:0] step;
    logic [3:0]  tr_kp;
    logic [4:0]  tr_ki;
    logic [3:0]  cr_kf;
    logic [3:0]  cr_kp;
    logic [3:0]  mu_cma;
    logic [3:0]  mu_lms;
    logic [15:0] cma_len;
    logic [15:0] threshold;
  } config_t;

  localparam config_t DEFAULTS = '{5'd4, 1'b0, 18'd0, 32'h0130_0000, 4'd6, 4'd12, 4'd6, 4'd4,
                                   4'd10, 4'd9, 16'd4096, 16'h2000};

  function automatic config_t random_config();
    config_t c;
    c.modcod      = 5'($urandom);
    c.short_frame = 1'($urandom);
    c.gold_n      = 18'($urandom);
    c.step        = $urandom;
    c.tr_kp       = 4'($urandom);
    c.tr_ki       = 5'($urandom);
    c.cr_kf       = 4'($urandom);
    c.cr_kp       = 4'($urandom);
    c.mu_cma      = 4'($urandom);
    c.mu_lms      = 4'($urandom);
    c.cma_len     = 16'($urandom);
    c.threshold   = 16'($urandom);
    return c;
  endfunction

  task automatic write_config(input config_t c);
    apb_write(FRAME_CFG, {23'd0, c.short_frame, 3'd0, c.modcod});
    apb_write(SCRAMBLE, {14'd0, c.gold_n});
    apb_write(SYMBOL_STEP, c.step);
    apb_write(TIMING_GAIN, {19'd0, c.tr_ki, 4'd0, c.tr_kp});
    apb_write(CARRIER_GAIN, {20'd0, c.cr_kp, 4'd0, c.cr_kf});
    apb_write(EQ_GAIN, {c.cma_len, 4'd0, c.mu_lms, 4'd0, c.mu_cma});
    apb_write(SYNC_THRESHOLD, {16'd0, c.threshold});
  endtask

  function automatic config_t dsp_config();
    config_t c;
    c.modcod      = dsp_modcod;
    c.short_frame = dsp_short;
    c.gold_n      = dsp_gold_n;
    c.step        = dsp_step;
    c.tr_kp       = dsp_tr_kp;
    c.tr_ki       = dsp_tr_ki;
    c.cr_kf       = dsp_cr_kf;
    c.cr_kp       = dsp_cr_kp;
    c.mu_cma      = dsp_eq_mu_cma;
    c.mu_lms      = dsp_eq_mu_lms;
    c.cma_len     = dsp_eq_cma_len;
    c.threshold   = dsp_fs_threshold;
    return c;
  endfunction

  task automatic expect_dsp(input config_t want, input string where);
    if (dsp_config() != want) begin
      fail($sformatf("%s: dsp shadows differ (modcod %0d step %08h, expected modcod %0d step %08h)",
                     where, dsp_modcod, dsp_step, want.modcod, want.step));
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  logic [2:0]   stop_req_last   = 3'd0;
  logic [2:0]   stop_ack_last   = 3'd0;
  logic         reload_req_last = 1'b0;
  logic [111:0] cfg_last;
  logic [111:0] cfg_now;

  assign cfg_now = {cfg_modcod, cfg_short, cfg_gold_n, cfg_step, cfg_tr_kp, cfg_tr_ki, cfg_cr_kf,
                    cfg_cr_kp, cfg_eq_mu_cma, cfg_eq_mu_lms, cfg_eq_cma_len, cfg_fs_threshold};

  // Every reset pin low within the last six pclk edges. A pin may move on a
  // pclk edge, so the release is taken one edge late.
  logic [5:0] all_low_seen = 6'h3F;
  logic [3:0] stopped_seen [3];
  int         stop_state_checks = 0;

  always @(posedge pclk) begin
    logic all_low;
    all_low = !(presetn || adc_rst_n || dsp_rst_n || dec_rst_n);
    if (all_low) begin
      stop_written = 3'd0;
    end
    if (!all_low && all_low_seen == 6'd0) begin
      for (int d = 0; d < 3; d++) begin
        // a request pin falls only after its bit is written 0
        if (stop_req_last[d] && !stop_req[d] && stop_written[d]) begin
          fail($sformatf("stop_req[%0d] fell with STOP_REQ[%0d] still 1", d, d));
        end
        // stop_ack follows a stopped level that has held for four edges,
        // through presetn as well
        if (stopped_seen[d] == 4'hF && stop_ack[d] !== 1'b1) begin
          fail($sformatf("stop_ack[%0d] is %b while domain %0d is stopped", d, stop_ack[d], d));
        end
        if (stopped_seen[d] == 4'h0 && stop_ack[d] !== 1'b0) begin
          fail($sformatf("stop_ack[%0d] is %b while domain %0d runs", d, stop_ack[d], d));
        end
        stop_state_checks++;
      end
    end
    all_low_seen <= {all_low_seen[4:0], all_low};
    for (int d = 0; d < 3; d++) begin
      stopped_seen[d] <= {stopped_seen[d][2:0], stopped[d]};
    end
  end

  always @(posedge pclk) begin
    if (pclk_rst_n) begin
      // a stop request rises only after its acknowledge has fallen
      for (int d = 0; d < 3; d++) begin
        if (stop_req[d] && !stop_req_last[d] && stop_ack_last[d]) begin
          fail($sformatf("stop_req[%0d] rose while stop_ack was high", d));
        end
      end
      // the pclk copy is held from request to acknowledge
      if (reload_req && reload_req_last && cfg_now != cfg_last) begin
        fail("cfg changed while reload_req was high");
      end
    end
    stop_req_last   <= stop_req;
    stop_ack_last   <= stop_ack;
    cfg_last        <= cfg_now;
    reload_req_last <= reload_req;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Phases run one after another, each in its own process
  int          phase = 0;
  logic [31:0] data;
  config_t     first_config;
  config_t     second_config;
  int          taken;
  time         released;

  initial begin
    paddr   = 12'd0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = 32'd0;

    // Power-on reset of every domain
    #200;
    presetn   = 1'b1;
    adc_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    repeat (40) @(posedge pclk);

    // Reset values
    foreach (regs[k]) begin
      expect_read(regs[k].addr, regs[k].reset);
    end
    expect_dsp(DEFAULTS, "after power-on");
    if (stop_req !== 3'd0 || stop_ack !== 3'd0) begin
      fail("stop pins not idle after reset");
    end
    if ($isunknown({prdata, pready, pslverr, cfg_now, reload_req, snap_req, stop_req, stop_ack,
                    reload_ack, snap_ack, dsp_config()})) begin
      fail("unknown control or data output after reset");
    end

    // Read and write, field masks
    foreach (regs[k]) begin
      if (regs[k].writable && regs[k].mask != 0) begin
        apb_write(regs[k].addr, 32'hFFFF_FFFF);
        expect_read(regs[k].addr, regs[k].mask);
        apb_write(regs[k].addr, 32'h0000_0000);
        expect_read(regs[k].addr, 32'h0000_0000);
        apb_write(regs[k].addr, regs[k].reset);
        expect_read(regs[k].addr, regs[k].reset);
      end
    end

    // Writes to read-only registers are refused and ignored
    foreach (regs[k]) begin
      if (!regs[k].writable) begin
        apb_write(regs[k].addr, 32'h5A5A_5A5A, 1'b1);
        expect_read(regs[k].addr, regs[k].reset);
      end
    end

    // Unmapped and unaligned addresses
    begin
      automatic logic [11:0] holes [8] = '{12'h024, 12'h02C, 12'h038, 12'h058, 12'h100, 12'hFFC, 12'h006, 12'h001};
      foreach (holes[k]) begin
        apb_read(holes[k], data, 1'b1);
        if (data !== 32'd0) begin
          fail($sformatf("unmapped %03h read %08h", holes[k], data));
        end
        apb_write(holes[k], 32'hFFFF_FFFF, 1'b1);
      end
      expect_read(FRAME_CFG, 32'h0000_0004);
    end
    expect_dsp(DEFAULTS, "after register tests without reload");
    phase = 1;
  end

  initial begin
    wait (phase == 1);

    // Reload
    first_config = random_config();
    write_config(first_config);
    expect_dsp(DEFAULTS, "before reload");
    apb_write(CFG_RELOAD, 32'd1);
    wait_clear(CFG_RELOAD, 60, taken);
    $display("FIGURE reload_pclk_cycles %0d", taken);
    expect_dsp(first_config, "after reload");

    // A write during a pending reload waits for the next reload
    second_config = random_config();
    apb_write(CFG_RELOAD, 32'd1);
    write_config(second_config);
    wait_clear(CFG_RELOAD, 60, taken);
    expect_dsp(first_config, "write during pending reload");
    expect_read(SYMBOL_STEP, second_config.step);
    apb_write(CFG_RELOAD, 32'd1);
    apb_write(CFG_RELOAD, 32'd1);
    wait_clear(CFG_RELOAD, 90, taken);
    expect_dsp(second_config, "second reload");

    // Snapshot
    live_frame_lock = 1'b1;
    live_eq_dd      = 1'b1;
    live_frames     = 16'd1234;
    live_dropped    = 16'd7;
    live_freq       = 16'hF123;
    live_timing     = 16'h0456;
    expect_read(FRAME_COUNT, 32'd0);
    apb_write(SNAPSHOT, 32'd1);
    wait_clear(SNAPSHOT, 60, taken);
    $display("FIGURE snapshot_pclk_cycles %0d", taken);
    expect_read(STATUS, 32'h5);
    expect_read(FRAME_COUNT, 32'd1234);
    expect_read(DROP_COUNT, 32'd7);
    expect_read(FREQ_EST, 32'hF123);
    expect_read(TIMING_ERROR, 32'h0456);
    live_frames = 16'd1300;
    expect_read(FRAME_COUNT, 32'd1234);

    // A snapshot written while one is pending is taken after it
    apb_write(SNAPSHOT, 32'd1);
    live_frames = 16'd1301;
    apb_write(SNAPSHOT, 32'd1);
    live_frames = 16'd1302;
    wait_clear(SNAPSHOT, 90, taken);
    expect_read(FRAME_COUNT, 32'd1302);
    live_frames = 16'd1234;
    apb_write(SNAPSHOT, 32'd1);
    wait_clear(SNAPSHOT, 60, taken);
    phase = 2;
  end

  initial begin
    wait (phase == 2);

    // Two domains stop at once and restart
    apb_write(STOP_REQ, 32'h5);
    wait_stop_status(3'b101, 200);
    apb_write(STOP_REQ, 32'h0);
    wait_stop_status(3'b000, 200);

    // dsp stopped: snapshot and reload stay pending, previous values stay
    apb_write(STOP_REQ, 32'h2);
    wait_stop_status(3'b010, 200);
    live_freq_lock = 1'b1;
    live_frames    = 16'd2000;
    apb_write(SNAPSHOT, 32'd1);
    first_config = random_config();
    write_config(first_config);
    apb_write(CFG_RELOAD, 32'd1);
    repeat (100) @(posedge pclk);
    expect_read(SNAPSHOT, 32'd1);
    expect_read(CFG_RELOAD, 32'd1);
    expect_read(FRAME_COUNT, 32'd1234);
    expect_read(STATUS, 32'h5);
    apb_write(STOP_REQ, 32'h0);
    wait_stop_status(3'b000, 200);
    wait_clear(SNAPSHOT, 90, taken);
    wait_clear(CFG_RELOAD, 90, taken);
    expect_read(FRAME_COUNT, 32'd2000);
    expect_read(STATUS, 32'h7);
    expect_dsp(first_config, "reload across a dsp stop");

    // A new request waits for stop_ack low (monitor checks the pin)
    apb_write(STOP_REQ, 32'h2);
    wait_stop_status(3'b010, 200);
    apb_write(STOP_REQ, 32'h0);
    apb_write(STOP_REQ, 32'h2);
    expect_read(STOP_REQ, 32'h2);
    if (stop_req[1] !== 1'b0) begin
      fail("stop_req[1] not held low while stop_ack high");
    end
    wait (stop_ack[1] == 1'b0);
    wait (stop_req[1] == 1'b1);
    wait_stop_status(3'b010, 200);

    // Request cleared before the stop completes
    apb_write(STOP_REQ, 32'h0);
    wait_stop_status(3'b000, 200);
    apb_write(STOP_REQ, 32'h1);
    apb_write(STOP_REQ, 32'h0);
    repeat (40) @(posedge pclk);
    wait_stop_status(3'b000, 200);
    phase = 3;
  end

  initial begin
    wait (phase == 3);

    // dsp reset alone reloads the current registers on its exit
    second_config = random_config();
    write_config(second_config);
    apb_write(CFG_RELOAD, 32'd1);
    wait_clear(CFG_RELOAD, 60, taken);
    expect_dsp(second_config, "before dsp reset");
    @(negedge dsp_clk);
    dsp_rst_n = 1'b0;
    repeat (20) @(posedge dsp_clk);
    expect_dsp(DEFAULTS, "in dsp reset");
    first_config = random_config();
    write_config(first_config);
    expect_read(CFG_RELOAD, 32'd1);
    dsp_rst_n = 1'b1;
    wait (dsp_domain_rst_n == 1'b1);
    released = $time;
    wait (dsp_config() == first_config || $time > released + 2000);
    $display("FIGURE dsp_reset_exit_to_config_ns %0d", $time - released);
    expect_dsp(first_config, "after dsp reset exit");
    wait_clear(CFG_RELOAD, 90, taken);
    expect_dsp(first_config, "after dsp reset, reload settled");

    // The shortest dsp reset (one cycle on the pin) with no write during it
    // leaves reset with the registers loaded within 4 dsp_clk cycles
    @(negedge dsp_clk);
    dsp_rst_n = 1'b0;
    @(posedge dsp_clk);
    #1;
    dsp_rst_n = 1'b1;
    wait (dsp_domain_rst_n == 1'b1);
    released = $time;
    repeat (4) @(posedge dsp_clk);
    #1;
    $display("FIGURE dsp_short_reset_exit_to_config_ns %0d", $time - released);
    expect_dsp(first_config, "4 dsp cycles after a short dsp reset");
    wait_clear(CFG_RELOAD, 90, taken);

    // presetn alone: registers and dsp shadows return to their defaults
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    foreach (regs[k]) begin
      if (regs[k].addr != CFG_RELOAD) begin
        expect_read(regs[k].addr, regs[k].reset);
      end
    end
    wait_clear(CFG_RELOAD, 60, taken);
    expect_dsp(DEFAULTS, "after presetn alone");

    // presetn in the middle of a reload
    write_config(second_config);
    apb_write(CFG_RELOAD, 32'd1);
    repeat (2) @(posedge pclk);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    wait_clear(CFG_RELOAD, 60, taken);
    expect_dsp(DEFAULTS, "presetn during a reload");

    // presetn during a stop keeps the request, and the domain stays stopped
    // with the reload of the defaults waiting for its restart
    apb_write(STOP_REQ, 32'h2);
    wait_stop_status(3'b010, 200);
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    expect_read(STOP_REQ, 32'h2);
    repeat (40) @(posedge pclk);
    wait_stop_status(3'b010, 3);
    expect_read(CFG_RELOAD, 32'd1);
    apb_write(STOP_REQ, 32'h0);
    wait_stop_status(3'b000, 200);
    wait_clear(CFG_RELOAD, 90, taken);
    expect_dsp(DEFAULTS, "presetn during a stop");
    phase = 4;
  end

  initial begin
    wait (phase == 4);

    // presetn after one and after two writes, then random collisions of
    // writes, reloads, dsp resets and presetn
    apb_write(FRAME_CFG, 32'h0000_0111);
    apb_write(CFG_RELOAD, 32'd1);
    wait_clear(CFG_RELOAD, 60, taken);
    pulse_presetn();
    wait_clear(CFG_RELOAD, 60, taken);
    expect_dsp(DEFAULTS, "presetn after one write");
    apb_write(FRAME_CFG, 32'h0000_0112);
    apb_write(CFG_RELOAD, 32'd1);
    apb_write(FRAME_CFG, 32'h0000_0013);
    apb_write(CFG_RELOAD, 32'd1);
    wait_clear(CFG_RELOAD, 90, taken);
    pulse_presetn();
    wait_clear(CFG_RELOAD, 60, taken);
    expect_dsp(DEFAULTS, "presetn after two writes");

    for (int trial = 0; trial < 40; trial++) begin
      config_t     want;
      int unsigned event_kind;
      want       = random_config();
      event_kind = $urandom_range(0, 3);
      fork
        begin
          write_config(want);
          if ($urandom_range(0, 1) == 1) begin
            apb_write(CFG_RELOAD, 32'd1);
          end
          apb_write(CFG_RELOAD, 32'd1);
        end
        begin
          if (event_kind == 1) begin
            repeat ($urandom_range(0, 400)) @(posedge dsp_clk);
            dsp_rst_n = 1'b0;
            repeat ($urandom_range(1, 20)) @(posedge dsp_clk);
            dsp_rst_n = 1'b1;
          end
        end
      join

      // The pending bit reflects a dsp reset edge after the synchronizer
      wait (dsp_domain_rst_n == 1'b1);
      repeat (4) @(posedge pclk);
      if (event_kind == 2) begin
        repeat ($urandom_range(0, 12)) @(posedge pclk);
        pulse_presetn();
        want = DEFAULTS;
      end
      wait_clear(CFG_RELOAD, 150, taken);
      expect_dsp(want, $sformatf("random trial %0d, event %0d", trial, event_kind));
    end
    phase = 5;
  end

  // --------------------------------------------------------------------------
  // presetn and the stop state
  // --------------------------------------------------------------------------
  // presetn at a random pclk phase for 1 to 4 cycles, then the first transfer
  // whose setup phase is taken: its setup edge is the third pclk edge after
  // the release, the one at which alive rises
  task automatic presetn_then_access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                                     input logic check_data, input logic [31:0] want);
    #($urandom_range(0, 19));
    presetn = 1'b0;
    repeat ($urandom_range(1, 4)) @(posedge pclk);
    #($urandom_range(1, 9));
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    #1;
    paddr   = addr;
    pwrite  = write;
    pwdata  = wdata;
    psel    = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(posedge pclk);
    if (pslverr !== 1'b0) begin
      fail($sformatf("first transfer after presetn to %03h refused", addr));
    end
    if (check_data && prdata !== want) begin
      fail($sformatf("first read of %03h after presetn: %08h, expected %08h", addr, prdata, want));
    end
    if (write && addr == STOP_REQ && pslverr === 1'b0) begin
      stop_written = wdata[2:0];
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // presetn alone in each phase of a stop and of a restart of each domain
  task automatic presetn_in_phases(input int domain);
    logic [31:0] bit_d;
    bit_d = 32'h1 << domain;

    // while the request pin rises and the domain stops
    for (int delay = 0; delay < 12; delay += 3) begin
      apb_write(STOP_REQ, bit_d);
      repeat (delay) @(posedge pclk);
      presetn_then_access(STOP_REQ, 1'b0, 32'd0, 1'b1, bit_d);
      wait_stop_status(bit_d[2:0], 200);
      apb_write(STOP_REQ, 32'h0);
      wait_stop_status(3'b000, 200);
    end

    // stopped, with the first transfer a read and then a write
    apb_write(STOP_REQ, bit_d);
    wait_stop_status(bit_d[2:0], 200);
    presetn_then_access(STOP_STATUS, 1'b0, 32'd0, 1'b1, bit_d);
    repeat (40) @(posedge pclk);
    wait_stop_status(bit_d[2:0], 3);
    presetn_then_access(STOP_REQ, 1'b1, 32'h0, 1'b0, 32'd0);
    wait_stop_status(3'b000, 200);
    expect_read(STOP_REQ, 32'h0);

    // while it restarts, and with a new request waiting for the hold-off
    for (int delay = 0; delay < 12; delay += 3) begin
      apb_write(STOP_REQ, bit_d);
      wait_stop_status(bit_d[2:0], 200);
      apb_write(STOP_REQ, 32'h0);
      repeat (delay) @(posedge pclk);
      presetn_then_access(STOP_REQ, 1'b0, 32'd0, 1'b1, 32'h0);
      wait_stop_status(3'b000, 200);
    end
    apb_write(STOP_REQ, bit_d);
    wait_stop_status(bit_d[2:0], 200);
    apb_write(STOP_REQ, 32'h0);
    apb_write(STOP_REQ, bit_d);
    presetn_then_access(STOP_REQ, 1'b0, 32'd0, 1'b1, bit_d);
    for (int cycle = 0; cycle < 200 && stop_req[domain] !== 1'b1; cycle++) @(posedge pclk);
    if (stop_req[domain] !== 1'b1) begin
      fail($sformatf("stop_req[%0d] did not rise after the hold-off across presetn", domain));
    end
    wait_stop_status(bit_d[2:0], 200);
    apb_write(STOP_REQ, 32'h0);
    wait_stop_status(3'b000, 200);
    wait_clear(CFG_RELOAD, 200, taken);
  endtask

  // presetn with the domain's own pin, in either order
  task automatic presetn_with_pin(input int domain);
    logic [31:0] bit_d;
    bit_d = 32'h1 << domain;
    apb_write(STOP_REQ, bit_d);
    wait_stop_status(bit_d[2:0], 200);
    fork
      begin
        presetn = 1'b0;
        repeat ($urandom_range(2, 6)) @(posedge pclk);
        presetn = 1'b1;
      end
      begin
        #($urandom_range(0, 60));
        case (domain)
          0:       begin adc_rst_n = 1'b0; #($urandom_range(110, 200)); adc_rst_n = 1'b1; end
          1:       begin dsp_rst_n = 1'b0; #($urandom_range(110, 200)); dsp_rst_n = 1'b1; end
          default: begin dec_rst_n = 1'b0; #($urandom_range(110, 200)); dec_rst_n = 1'b1; end
        endcase
      end
    join
    wait (pclk_rst_n == 1'b1);
    expect_read(STOP_REQ, bit_d);
    repeat (60) @(posedge pclk);
    wait_stop_status(bit_d[2:0], 3);
    apb_write(STOP_REQ, 32'h0);
    wait_stop_status(3'b000, 200);

    // running domain: its pin reset ends in a restart
    fork
      begin
        presetn = 1'b0;
        repeat ($urandom_range(2, 6)) @(posedge pclk);
        presetn = 1'b1;
      end
      begin
        #($urandom_range(0, 60));
        case (domain)
          0:       begin adc_rst_n = 1'b0; #($urandom_range(110, 200)); adc_rst_n = 1'b1; end
          1:       begin dsp_rst_n = 1'b0; #($urandom_range(110, 200)); dsp_rst_n = 1'b1; end
          default: begin dec_rst_n = 1'b0; #($urandom_range(110, 200)); dec_rst_n = 1'b1; end
        endcase
      end
    join
    wait (pclk_rst_n == 1'b1);
    expect_read(STOP_REQ, 32'h0);
    wait_stop_status(3'b000, 200);
    wait_clear(CFG_RELOAD, 200, taken);
  endtask

  // Every pin low together, falling and rising in random order, with every
  // domain stopped on request
  task automatic power_up_reset();
    int order [4] = '{0, 1, 2, 3};
    apb_write(STOP_REQ, 32'h7);
    wait_stop_status(3'b111, 200);
    order.shuffle();
    foreach (order[k]) begin
      case (order[k])
        0:       adc_rst_n = 1'b0;
        1:       dsp_rst_n = 1'b0;
        2:       dec_rst_n = 1'b0;
        default: presetn   = 1'b0;
      endcase
      #($urandom_range(0, 30));
    end
    #1;
    if (stop_req !== 3'd0 || stop_ack !== 3'd0) begin
      fail($sformatf("stop_req %b, stop_ack %b with every reset pin low", stop_req, stop_ack));
    end
    repeat (8) @(posedge pclk);
    order.shuffle();
    foreach (order[k]) begin
      case (order[k])
        0:       adc_rst_n = 1'b1;
        1:       dsp_rst_n = 1'b1;
        2:       dec_rst_n = 1'b1;
        default: presetn   = 1'b1;
      endcase
      #($urandom_range(0, 150));
    end
    wait (pclk_rst_n == 1'b1);
    repeat (2) @(posedge pclk);
    if ($isunknown({stop_req, stop_ack, prdata, pslverr})) begin
      fail("unknown stop pin or APB output after the power-up reset");
    end
    if (stop_req !== 3'd0) begin
      fail($sformatf("stop_req %b after the power-up reset", stop_req));
    end
    expect_read(STOP_REQ, 32'h0);
    wait_stop_status(3'b000, 200);
    wait_clear(CFG_RELOAD, 200, taken);
    expect_dsp(DEFAULTS, "after the power-up reset");
  endtask

  initial begin
    wait (phase == 5);
    for (int domain = 0; domain < 3; domain++) begin
      presetn_in_phases(domain);
      presetn_with_pin(domain);
    end
    power_up_reset();
    $display("FIGURE stop_state_checks %0d", stop_state_checks);
    phase = 6;
  end

  initial begin
    wait (phase == 6);

    // Transfers in reset are refused, the first one after it is served
    @(negedge pclk);
    presetn = 1'b0;
    apb_write(FRAME_CFG, 32'h0000_0011, 1'b1);
    apb_read(ID, data, 1'b1);
    presetn = 1'b1;
    apb_read(ID, data, 1'b1);
    wait (pclk_rst_n == 1'b1);
    expect_read(ID, 32'h4845_5A44);
    expect_read(FRAME_CFG, 32'h0000_0004);

    repeat (20) @(posedge pclk);
    if (errors == 0) begin
      $display("BENCH PASS apb_regs");
    end else begin
      $error("BENCH FAIL apb_regs: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $error("BENCH FAIL apb_regs: timeout");
    $finish;
  end

endmodule
