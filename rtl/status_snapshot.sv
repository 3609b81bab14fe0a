// ----------------------------------------------------------------------------
// status_snapshot.sv  dsp_clk status capture for APB
// ----------------------------------------------------------------------------
module status_snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        snap_req,
  output logic        snap_ack,
  input  logic        live_frame_lock,
  input  logic        live_freq_lock,
  input  logic        live_eq_dd,
  input  logic [15:0] live_frames,
  input  logic [15:0] live_dropped,
  input  logic [15:0] live_freq,
  input  logic [15:0] live_timing,
  output logic        snap_frame_lock,
  output logic        snap_freq_lock,
  output logic        snap_eq_dd,
  output logic [15:0] snap_frames,
  output logic [15:0] snap_dropped,
  output logic [15:0] snap_freq,
  output logic [15:0] snap_timing
);

  // --------------------------------------------------------------------------
  // Request and acknowledge
  // --------------------------------------------------------------------------
  logic request;
  logic capture;

  sync_2ff u_sync_snap_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_req),
    .q     (request)
  );

  assign capture = request && !snap_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= request;
    end
  end

  // --------------------------------------------------------------------------
  // Captured status
  // --------------------------------------------------------------------------
  logic clk_capture;

  // Clocked on a capture only
  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (clk_capture)
  );

  // No reset, so that a dsp reset during the handshake cannot clear a
  // finished capture. The pclk side copies these only on an acknowledge.
  always_ff @(posedge clk_capture) begin
    snap_frame_lock <= live_frame_lock;
    snap_freq_lock  <= live_freq_lock;
    snap_eq_dd      <= live_eq_dd;
    snap_frames     <= live_frames;
    snap_dropped    <= live_dropped;
    snap_freq       <= live_freq;
    snap_timing     <= live_timing;
  end

endmodule
