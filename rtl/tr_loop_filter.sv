// ----------------------------------------------------------------------------
// tr_loop_filter.sv  Timing loop PI filter and NCO step
// ----------------------------------------------------------------------------
module tr_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic               in_valid,
  input  logic signed [21:0] error,
  input  logic [31:0]        cfg_step,
  input  logic [3:0]         cfg_kp,
  input  logic [4:0]         cfg_ki,
  output logic [25:0]        step,
  output logic signed [19:0] integrator
);

  localparam logic signed [33:0] STEP_MIN = 34'sh0C0_0000;
  localparam logic signed [33:0] STEP_MAX = 34'sh23F_FFFF;
  localparam logic signed [33:0] INTEGRATOR_MAX = 34'sh7_FFFF;
  localparam logic signed [33:0] INTEGRATOR_MIN = -34'sh8_0000;

  logic signed [31:0] widened;
  logic signed [31:0] proportional_next;
  logic signed [32:0] integral_halves;
  logic signed [33:0] integrator_sum;
  logic signed [19:0] integrator_next;
  logic signed [31:0] proportional;
  logic signed [33:0] step_sum;
  logic               step_low;
  logic               step_high;
  logic [25:0]        step_next;
  logic               loop_valid;

  // Error scaled by 2^10 ahead of the gain shifts
  assign widened            = 32'(error) <<< 10;
  assign proportional_next  = widened >>> cfg_kp;

  // The integral step is rounded to nearest. The error is shifted by one less
  // than cfg_ki and the last bit enters as a carry, because a floor shift
  // biases the integrator by -0.5 LSB per symbol and narrow loops run away.
  assign integral_halves    = (33'(widened) <<< 1) >>> cfg_ki;
  assign integrator_sum     = 34'(integrator) + 34'(integral_halves >>> 1)
                              + 34'(integral_halves[0]);

  // The integrator holds while the step is clamped on the side that its
  // update would push further, so the clamp cannot wind it up.
  always_comb begin
    if ((step_low && error < 0) || (step_high && error > 0)) begin
      integrator_next = integrator;
    end else if (integrator_sum > INTEGRATOR_MAX) begin
      integrator_next = INTEGRATOR_MAX[19:0];
    end else if (integrator_sum < INTEGRATOR_MIN) begin
      integrator_next = INTEGRATOR_MIN[19:0];
    end else begin
      integrator_next = integrator_sum[19:0];
    end
  end

  // Stage 10: proportional and integral paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= 32'sd0;
      integrator   <= 20'sd0;
      loop_valid   <= 1'b0;
    end else if (enable) begin
      if (in_valid) begin
        proportional <= proportional_next;
        integrator   <= integrator_next;
        loop_valid   <= 1'b1;
      end else begin
        proportional <= 32'sd0;
      end
    end
  end

  // Stage 11: step for the next issue, clamped to 0.75 up to 2.25 samples
  assign step_sum  = $signed({2'b00, cfg_step}) + 34'(integrator) + 34'(proportional);
  assign step_low  = (step_sum < STEP_MIN);
  assign step_high = (step_sum > STEP_MAX);

  always_comb begin
    if (step_low) begin
      step_next = STEP_MIN[25:0];
    end else if (step_high) begin
      step_next = STEP_MAX[25:0];
    end else begin
      step_next = step_sum[25:0];
    end
  end

  // The step follows cfg_step on every cycle until the first error arrives,
  // so that the first issue after reset already uses the programmed rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 26'h130_0000;
    end else if (enable || !loop_valid) begin
      step <= step_next;
    end
  end

endmodule
