// ----------------------------------------------------------------------------
// config_shadow.sv  dsp_clk copy of the APB configuration
// ----------------------------------------------------------------------------
module config_shadow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reload_req,
  output logic        reload_ack,
  input  logic [4:0]  cfg_modcod,
  input  logic        cfg_short,
  input  logic [17:0] cfg_gold_n,
  input  logic [31:0] cfg_step,
  input  logic [3:0]  cfg_tr_kp,
  input  logic [4:0]  cfg_tr_ki,
  input  logic [3:0]  cfg_cr_kf,
  input  logic [3:0]  cfg_cr_kp,
  input  logic [3:0]  cfg_eq_mu_cma,
  input  logic [3:0]  cfg_eq_mu_lms,
  input  logic [15:0] cfg_eq_cma_len,
  input  logic [15:0] cfg_fs_threshold,
  output logic [4:0]  dsp_modcod,
  output logic        dsp_short,
  output logic [17:0] dsp_gold_n,
  output logic [31:0] dsp_step,
  output logic [3:0]  dsp_tr_kp,
  output logic [4:0]  dsp_tr_ki,
  output logic [3:0]  dsp_cr_kf,
  output logic [3:0]  dsp_cr_kp,
  output logic [3:0]  dsp_eq_mu_cma,
  output logic [3:0]  dsp_eq_mu_lms,
  output logic [15:0] dsp_eq_cma_len,
  output logic [15:0] dsp_fs_threshold
);

  // Reset values, equal to the APB register reset values
  localparam logic [4:0]  RESET_MODCOD    = 5'd4;
  localparam logic        RESET_SHORT     = 1'b0;
  localparam logic [17:0] RESET_GOLD_N    = 18'd0;
  localparam logic [31:0] RESET_STEP      = 32'h0130_0000;
  localparam logic [3:0]  RESET_TR_KP     = 4'd6;
  localparam logic [4:0]  RESET_TR_KI     = 5'd12;
  localparam logic [3:0]  RESET_CR_KF     = 4'd6;
  localparam logic [3:0]  RESET_CR_KP     = 4'd4;
  localparam logic [3:0]  RESET_MU_CMA    = 4'd10;
  localparam logic [3:0]  RESET_MU_LMS    = 4'd9;
  localparam logic [15:0] RESET_CMA_LEN   = 16'd4096;
  localparam logic [15:0] RESET_THRESHOLD = 16'h2000;

  // --------------------------------------------------------------------------
  // Request and acknowledge
  // --------------------------------------------------------------------------
  logic request;
  logic load;

  sync_2ff u_sync_reload_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reload_req),
    .q     (request)
  );

  assign load = request && !reload_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_ack <= 1'b0;
    end else begin
      reload_ack <= request;
    end
  end

  // --------------------------------------------------------------------------
  // Shadows
  // --------------------------------------------------------------------------
  // The pclk side holds its copy from the request until the acknowledge, so
  // every bit is stable when the synchronized request arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_modcod       <= RESET_MODCOD;
      dsp_short        <= RESET_SHORT;
      dsp_gold_n       <= RESET_GOLD_N;
      dsp_step         <= RESET_STEP;
      dsp_tr_kp        <= RESET_TR_KP;
      dsp_tr_ki        <= RESET_TR_KI;
      dsp_cr_kf        <= RESET_CR_KF;
      dsp_cr_kp        <= RESET_CR_KP;
      dsp_eq_mu_cma    <= RESET_MU_CMA;
      dsp_eq_mu_lms    <= RESET_MU_LMS;
      dsp_eq_cma_len   <= RESET_CMA_LEN;
      dsp_fs_threshold <= RESET_THRESHOLD;
    end else if (load) begin
      dsp_modcod       <= cfg_modcod;
      dsp_short        <= cfg_short;
      dsp_gold_n       <= cfg_gold_n;
      dsp_step         <= cfg_step;
      dsp_tr_kp        <= cfg_tr_kp;
      dsp_tr_ki        <= cfg_tr_ki;
      dsp_cr_kf        <= cfg_cr_kf;
      dsp_cr_kp        <= cfg_cr_kp;
      dsp_eq_mu_cma    <= cfg_eq_mu_cma;
      dsp_eq_mu_lms    <= cfg_eq_mu_lms;
      dsp_eq_cma_len   <= cfg_eq_cma_len;
      dsp_fs_threshold <= cfg_fs_threshold;
    end
  end

endmodule
