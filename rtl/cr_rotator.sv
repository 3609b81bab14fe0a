// ----------------------------------------------------------------------------
// cr_rotator.sv  Complex derotation with rounding to 8 bits
// ----------------------------------------------------------------------------
module cr_rotator #(
  parameter int WIDTH = 10,
  parameter int SHIFT = 10
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] in_real,
  input  logic signed [WIDTH-1:0] in_imag,
  input  logic signed [8:0]       cosine,
  input  logic signed [8:0]       sine,
  output logic signed [7:0]       out_real,
  output logic signed [7:0]       out_imag
);

  localparam int PRODUCT = WIDTH + 9;
  localparam int SUM     = PRODUCT + 1;

  logic signed [PRODUCT-1:0] real_cos;
  logic signed [PRODUCT-1:0] imag_sin;
  logic signed [PRODUCT-1:0] imag_cos;
  logic signed [PRODUCT-1:0] real_sin;
  logic signed [SUM-1:0]     sum_real;
  logic signed [SUM-1:0]     sum_imag;
  logic signed [SUM-1:0]     round_real;
  logic signed [SUM-1:0]     round_imag;

  // Products
  always_ff @(posedge clk) begin
    real_cos <= in_real * cosine;
    imag_sin <= in_imag * sine;
    imag_cos <= in_imag * cosine;
    real_sin <= in_real * sine;
  end

  // Sums, rounded half up
  assign sum_real   = SUM'(real_cos) + SUM'(imag_sin);
  assign sum_imag   = SUM'(imag_cos) - SUM'(real_sin);
  assign round_real = (sum_real + SUM'(1 << (SHIFT - 1))) >>> SHIFT;
  assign round_imag = (sum_imag + SUM'(1 << (SHIFT - 1))) >>> SHIFT;

  function automatic logic signed [7:0] saturate(input logic signed [SUM-1:0] value);
    if (value > SUM'(127)) begin
      return 8'sd127;
    end
    if (value < -SUM'(128)) begin
      return -8'sd128;
    end
    return value[7:0];
  endfunction

  always_ff @(posedge clk) begin
    out_real <= saturate(round_real);
    out_imag <= saturate(round_imag);
  end

endmodule
