// ----------------------------------------------------------------------------
// eq_tap.sv  One complex equalizer tap with its LMS update
// ----------------------------------------------------------------------------
module eq_tap #(
  parameter logic signed [23:0] RESET_REAL = '0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               update,
  input  logic [15:0]        sample,
  input  logic [15:0]        regressor,
  input  logic signed [9:0]  error_real,
  input  logic signed [9:0]  error_imag,
  input  logic [3:0]         mu,
  output logic signed [19:0] product_ii,
  output logic signed [19:0] product_qq,
  output logic signed [19:0] product_iq,
  output logic signed [19:0] product_qi
);

  logic signed [23:0] tap_real;
  logic signed [23:0] tap_imag;

  // --------------------------------------------------------------------------
  // Symbol clock
  // --------------------------------------------------------------------------

  logic clk_advance;

  clock_gate u_advance_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clk_advance)
  );

  // --------------------------------------------------------------------------
  // FIR products
  // --------------------------------------------------------------------------

  logic signed [11:0] coef_real;
  logic signed [11:0] coef_imag;
  logic signed [7:0]  sample_real;
  logic signed [7:0]  sample_imag;

  assign coef_real   = tap_real[23:12];
  assign coef_imag   = tap_imag[23:12];
  assign sample_real = sample[7:0];
  assign sample_imag = sample[15:8];

  logic signed [19:0] product_ii_next;
  logic signed [19:0] product_qq_next;
  logic signed [19:0] product_iq_next;
  logic signed [19:0] product_qi_next;

  assign product_ii_next = coef_real * sample_real;
  assign product_qq_next = coef_imag * sample_imag;
  assign product_iq_next = coef_real * sample_imag;
  assign product_qi_next = coef_imag * sample_real;

  always_ff @(posedge clk_advance) begin
    product_ii <= product_ii_next;
    product_qq <= product_qq_next;
    product_iq <= product_iq_next;
    product_qi <= product_qi_next;
  end

  // --------------------------------------------------------------------------
  // Gradient, error times conjugate regressor
  // --------------------------------------------------------------------------

  logic signed [7:0] regressor_real;
  logic signed [7:0] regressor_imag;

  assign regressor_real = regressor[7:0];
  assign regressor_imag = regressor[15:8];

  logic signed [17:0] gradient_ii_next;
  logic signed [17:0] gradient_qq_next;
  logic signed [17:0] gradient_qi_next;
  logic signed [17:0] gradient_iq_next;

  assign gradient_ii_next = error_real * regressor_real;
  assign gradient_qq_next = error_imag * regressor_imag;
  assign gradient_qi_next = error_imag * regressor_real;
  assign gradient_iq_next = error_real * regressor_imag;

  logic signed [17:0] gradient_ii;
  logic signed [17:0] gradient_qq;
  logic signed [17:0] gradient_qi;
  logic signed [17:0] gradient_iq;

  always_ff @(posedge clk_advance) begin
    gradient_ii <= gradient_ii_next;
    gradient_qq <= gradient_qq_next;
    gradient_qi <= gradient_qi_next;
    gradient_iq <= gradient_iq_next;
  end

  // --------------------------------------------------------------------------
  // Tap update
  // --------------------------------------------------------------------------

  logic signed [18:0] gradient_real;
  logic signed [18:0] gradient_imag;
  logic signed [26:0] step_real;
  logic signed [26:0] step_imag;

  assign gradient_real = gradient_ii + gradient_qq;
  assign gradient_imag = gradient_qi - gradient_iq;
  assign step_real     = $signed({gradient_real, 8'd0}) >>> mu;
  assign step_imag     = $signed({gradient_imag, 8'd0}) >>> mu;

  // Taps wrap rather than saturate; the range is eight times unit gain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_real <= RESET_REAL;
      tap_imag <= '0;
    end else if (update) begin
      tap_real <= tap_real + step_real[23:0];
      tap_imag <= tap_imag + step_imag[23:0];
    end
  end

endmodule
