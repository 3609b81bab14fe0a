// ----------------------------------------------------------------------------
// heze_demod.sv  Heze-DEMOD demodulator front end, top level
// ----------------------------------------------------------------------------
module heze_demod #(
  parameter int EQ_TAPS = 12
) (
  // Converter
  input  logic         adc_clk,
  input  logic [39:0]  adc_data,

  // Decoder link and pass-through bus
  input  logic         dec_clk,
  output logic [31:0]  sym_data,
  output logic         sym_first,
  output logic         sym_valid,
  input  logic         sym_ready,
  input  logic [135:0] bbf_in,
  output logic [135:0] bbf_out,

  // APB
  input  logic         pclk,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic [2:0]   stop_ack,

  // Clocks and resets
  input  logic         dsp_clk,
  input  logic         adc_rst_n,
  input  logic         dsp_rst_n,
  input  logic         dec_rst_n,
  input  logic         presetn,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Clock control
  logic        adc_gclk;
  logic        adc_quiet;
  logic        adc_stopped;
  logic        adc_ack;
  logic        adc_freeze;
  logic        adc_clear;

  logic        dsp_gclk;
  logic        dsp_rst_n_domain;
  logic        dsp_quiet;
  logic        dsp_stopped;
  logic        dsp_in_reset;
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

  logic        pclk_rst_n;
  logic        any_pin_released;
  logic        stop_rst_n;
  logic [2:0]  stop_req;

  // Sample FIFO
  logic        sample_push_valid;
  logic [39:0] sample_push_data;
  logic        sample_pop_valid;
  logic        sample_pop_ready;
  logic [39:0] sample_pop_data;

  // Symbol FIFO
  logic        symbol_push_valid;
  logic        symbol_push_ready;
  logic [32:0] symbol_push_data;
  logic        symbol_pop_valid;
  logic        symbol_pop_ready;
  logic [32:0] symbol_pop_data;

  // Symbol chain
  logic        tr_valid;
  logic [39:0] tr_data;
  logic [15:0] tr_status_error;

  logic        fs_valid;
  logic [39:0] fs_data;
  logic        fs_hdr_end;
  logic [15:0] fs_freq;
  logic        fs_freq_valid;
  logic        fs_status_lock;
  logic [15:0] fs_status_frames;

  logic        pd_valid;
  logic [39:0] pd_data;
  logic [1:0]  pd_kind;
  logic [1:0]  pd_rot;
  logic [15:0] pd_index;
  logic        pd_hdr_end;
  logic [15:0] pd_freq;
  logic        pd_freq_valid;

  logic        cr_valid;
  logic [31:0] cr_data;
  logic [1:0]  cr_kind;
  logic [1:0]  cr_rot;
  logic        cr_first;
  logic        cr_status_freq_lock;
  logic [15:0] cr_status_freq;

  logic        eq_valid;
  logic [15:0] eq_data;
  logic        eq_first;
  logic        eq_status_dd;

  logic [15:0] ob_status_dropped;

  // Configuration, pclk side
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
  logic        reload_req;
  logic        reload_ack;

  // Configuration, dsp side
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

  // Status snapshot
  logic        snap_req;
  logic        snap_ack;
  logic        snap_frame_lock;
  logic        snap_freq_lock;
  logic        snap_eq_dd;
  logic [15:0] snap_frames;
  logic [15:0] snap_dropped;
  logic [15:0] snap_freq;
  logic [15:0] snap_timing;

  // ==========================================================================
  // Clocks, resets and clock stop
  // ==========================================================================

  reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  // The stop requests outlive presetn and are cleared only while every reset
  // pin is low, as at power-up. Each pin enters this OR once, so it cannot
  // fall while any pin stays high and needs no synchronizing of its own.
  assign any_pin_released = presetn | adc_rst_n | dsp_rst_n | dec_rst_n;

  reset_sync u_stop_reset (
    .clk       (pclk),
    .rst_n_in  (any_pin_released),
    .test_mode (test_mode),
    .rst_n_out (stop_rst_n)
  );

  // The adc and dec domain resets have no sinks: their FIFO sides and port
  // registers are stopped through the synchronized pin instead.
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

  // Peer 0 is adc (sample FIFO read side), peer 1 is dec (symbol FIFO write side)
  clock_control #(.PEERS(2)) u_dsp_control (
    .clk          (dsp_clk),
    .rst_pin_n    (dsp_rst_n),
    .test_mode    (test_mode),
    .stop_req     (stop_req[1]),
    .gclk         (dsp_gclk),
    .rst_n_out    (dsp_rst_n_domain),
    .pin_rst_n    (),
    .pin_released (),
    .side_freeze  (dsp_freeze),
    .side_clear   (dsp_clear),
    .quiet        (dsp_quiet),
    .stopped      (dsp_stopped),
    .in_reset     (dsp_in_reset),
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

  // ==========================================================================
  // Converter capture and sample FIFO
  // ==========================================================================

  // The converter cannot wait, so a sample meeting a full or frozen FIFO is
  // dropped; the dsp side reads faster than adc_clk writes.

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
    .scan_en    (scan_en)
  );

  // ==========================================================================
  // Symbol chain
  // ==========================================================================

  timing_recovery u_timing_recovery (
    .clk          (dsp_gclk),
    .rst_n        (dsp_rst_n_domain),
    .scan_en      (scan_en),
    .in_valid     (sample_pop_valid),
    .in_data      (sample_pop_data),
    .in_ready     (sample_pop_ready),
    .cfg_step     (dsp_step),
    .cfg_kp       (dsp_tr_kp),
    .cfg_ki       (dsp_tr_ki),
    .out_valid    (tr_valid),
    .out_data     (tr_data),
    .status_error (tr_status_error)
  );

  frame_sync u_frame_sync (
    .clk            (dsp_gclk),
    .rst_n          (dsp_rst_n_domain),
    .scan_en        (scan_en),
    .in_valid       (tr_valid),
    .in_data        (tr_data),
    .cfg_modcod     (dsp_modcod),
    .cfg_short      (dsp_short),
    .cfg_threshold  (dsp_fs_threshold),
    .out_valid      (fs_valid),
    .out_data       (fs_data),
    .out_hdr_end    (fs_hdr_end),
    .out_freq       (fs_freq),
    .out_freq_valid (fs_freq_valid),
    .status_lock    (fs_status_lock),
    .status_frames  (fs_status_frames)
  );

  pl_descrambler u_pl_descrambler (
    .clk            (dsp_gclk),
    .rst_n          (dsp_rst_n_domain),
    .scan_en        (scan_en),
    .in_valid       (fs_valid),
    .in_data        (fs_data),
    .in_hdr_end     (fs_hdr_end),
    .in_freq        (fs_freq),
    .in_freq_valid  (fs_freq_valid),
    .cfg_modcod     (dsp_modcod),
    .cfg_short      (dsp_short),
    .cfg_gold_n     (dsp_gold_n),
    .out_valid      (pd_valid),
    .out_data       (pd_data),
    .out_kind       (pd_kind),
    .out_rot        (pd_rot),
    .out_index      (pd_index),
    .out_hdr_end    (pd_hdr_end),
    .out_freq       (pd_freq),
    .out_freq_valid (pd_freq_valid)
  );

  carrier_recovery u_carrier_recovery (
    .clk              (dsp_gclk),
    .rst_n            (dsp_rst_n_domain),
    .in_valid         (pd_valid),
    .in_data          (pd_data),
    .in_kind          (pd_kind),
    .in_rot           (pd_rot),
    .in_index         (pd_index),
    .in_hdr_end       (pd_hdr_end),
    .in_freq          (pd_freq),
    .in_freq_valid    (pd_freq_valid),
    .cfg_modcod       (dsp_modcod),
    .cfg_short        (dsp_short),
    .cfg_kf           (dsp_cr_kf),
    .cfg_kp           (dsp_cr_kp),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .out_valid        (cr_valid),
    .out_data         (cr_data),
    .out_kind         (cr_kind),
    .out_rot          (cr_rot),
    .out_first        (cr_first),
    .status_freq_lock (cr_status_freq_lock),
    .status_freq      (cr_status_freq)
  );

  equalizer #(.TAPS(EQ_TAPS)) u_equalizer (
    .clk         (dsp_gclk),
    .rst_n       (dsp_rst_n_domain),
    .scan_en     (scan_en),
    .in_valid    (cr_valid),
    .in_data     (cr_data),
    .in_kind     (cr_kind),
    .in_rot      (cr_rot),
    .in_first    (cr_first),
    .cfg_modcod  (dsp_modcod),
    .cfg_mu_cma  (dsp_eq_mu_cma),
    .cfg_mu_lms  (dsp_eq_mu_lms),
    .cfg_cma_len (dsp_eq_cma_len),
    .out_valid   (eq_valid),
    .out_data    (eq_data),
    .out_first   (eq_first),
    .status_dd   (eq_status_dd)
  );

  output_buffer u_output_buffer (
    .clk            (dsp_gclk),
    .rst_n          (dsp_rst_n_domain),
    .in_valid       (eq_valid),
    .in_data        (eq_data),
    .in_first       (eq_first),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .push           (symbol_push_valid),
    .push_data      (symbol_push_data),
    .push_ready     (symbol_push_ready),
    .push_clear     (dsp_clear[1]),
    .status_dropped (ob_status_dropped)
  );

  // ==========================================================================
  // Symbol FIFO and decoder side
  // ==========================================================================

  cdc_fifo #(.WIDTH(33)) u_symbol_fifo (
    .wclk       (dsp_gclk),
    .wfreeze    (dsp_freeze[1]),
    .wclear     (dsp_clear[1]),
    .push_valid (symbol_push_valid),
    .push_ready (symbol_push_ready),
    .wdata      (symbol_push_data),
    .rclk       (dec_gclk),
    .rfreeze    (dec_freeze),
    .rclear     (dec_clear),
    .pop_valid  (symbol_pop_valid),
    .pop_ready  (symbol_pop_ready),
    .rdata      (symbol_pop_data),
    .scan_en    (scan_en)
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

  // Ahead of the dec stop gate
  bbf_passthrough u_bbf_passthrough (
    .clk     (dec_clk),
    .bbf_in  (bbf_in),
    .bbf_out (bbf_out)
  );

  // ==========================================================================
  // Registers, configuration and status
  // ==========================================================================

  apb_regs u_apb_regs (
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
    .stopped          ({dec_stopped, dsp_stopped, adc_stopped}),
    .dsp_in_reset     (dsp_in_reset),
    .stop_ack         (stop_ack)
  );

  config_shadow u_config_shadow (
    .clk              (dsp_gclk),
    .rst_n            (dsp_rst_n_domain),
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
    .rst_n           (dsp_rst_n_domain),
    .scan_en         (scan_en),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .live_frame_lock (fs_status_lock),
    .live_freq_lock  (cr_status_freq_lock),
    .live_eq_dd      (eq_status_dd),
    .live_frames     (fs_status_frames),
    .live_dropped    (ob_status_dropped),
    .live_freq       (cr_status_freq),
    .live_timing     (tr_status_error),
    .snap_frame_lock (snap_frame_lock),
    .snap_freq_lock  (snap_freq_lock),
    .snap_eq_dd      (snap_eq_dd),
    .snap_frames     (snap_frames),
    .snap_dropped    (snap_dropped),
    .snap_freq       (snap_freq),
    .snap_timing     (snap_timing)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, which drives these ports
  assign scan_out = '0;

endmodule
