// ----------------------------------------------------------------------------
// tr_gardner.sv  Gardner timing error detector
// ----------------------------------------------------------------------------
module tr_gardner (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               in_valid,
  input  logic signed [9:0]  mid_i,
  input  logic signed [9:0]  mid_q,
  input  logic signed [9:0]  on_i,
  input  logic signed [9:0]  on_q,
  output logic signed [21:0] error
);

  logic signed [9:0]  previous_i;
  logic signed [9:0]  previous_q;
  logic signed [10:0] difference_i;
  logic signed [10:0] difference_q;
  logic signed [9:0]  mid_delay_i;
  logic signed [9:0]  mid_delay_q;
  logic signed [20:0] product_i;
  logic signed [20:0] product_q;

  // Previous on-time interpolant, zero before the first symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= 10'sd0;
      previous_q <= 10'sd0;
    end else if (enable && in_valid) begin
      previous_i <= on_i;
      previous_q <= on_q;
    end
  end

  // Pipeline clock on an issue
  logic clk_enable;

  clock_gate u_enable_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (scan_en),
    .gclk    (clk_enable)
  );

  always_ff @(posedge clk_enable) begin
    // Stage 7: on-time difference
    difference_i <= 11'(previous_i) - 11'(on_i);
    difference_q <= 11'(previous_q) - 11'(on_q);
    mid_delay_i  <= mid_i;
    mid_delay_q  <= mid_q;

    // Stage 8: products with the mid interpolant
    product_i <= difference_i * mid_delay_i;
    product_q <= difference_q * mid_delay_q;

    // Stage 9: real part
    error <= 22'(product_i) + 22'(product_q);
  end

endmodule
