// ----------------------------------------------------------------------------
// tr_farrow.sv  Cubic Lagrange Farrow interpolator, complex
// ----------------------------------------------------------------------------
module tr_farrow (
  input  logic                clk,
  input  logic                enable,
  input  logic [79:0]         window,
  input  logic [9:0]          mu,
  output logic signed [9:0]   out_i,
  output logic signed [9:0]   out_q
);

  // Coefficients and powers of mu
  logic signed [13:0] c1 [2];
  logic signed [13:0] c2 [2];
  logic signed [12:0] c3 [2];
  logic signed [9:0]  x0 [2];
  logic [9:0]         mu2;
  logic [13:0]        mu_square;

  // Products
  logic signed [24:0] term1 [2];
  logic signed [28:0] term2 [2];
  logic signed [12:0] c3_delay [2];
  logic signed [9:0]  x0_delay [2];
  logic [13:0]        mu_cube;

  // Sums
  logic signed [30:0] partial [2];
  logic signed [27:0] term3 [2];
  logic signed [30:0] total [2];
  logic signed [9:0]  result [2];

  logic signed [9:0]  sample [2][4];
  logic [19:0]        mu_product;
  logic [23:0]        cube_product;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int tap = 0; tap < 4; tap++) begin
        sample[part][tap] = $signed(window[20 * tap + 10 * part +: 10]);
      end
    end
  end

  assign mu_product   = mu * mu;
  assign cube_product = mu_square * mu2;

  always_ff @(posedge clk) begin
    if (enable) begin

      // Stage 2: Farrow coefficients scaled by six
      for (int part = 0; part < 2; part++) begin
        c1[part] <= -14'(sample[part][0]) * 14'sd2
                    - 14'(sample[part][1]) * 14'sd3
                    + 14'(sample[part][2]) * 14'sd6
                    - 14'(sample[part][3]);
        c2[part] <= 14'(sample[part][0]) * 14'sd3
                    - 14'(sample[part][1]) * 14'sd6
                    + 14'(sample[part][2]) * 14'sd3;
        c3[part] <= -13'(sample[part][0])
                    + 13'(sample[part][1]) * 13'sd3
                    - 13'(sample[part][2]) * 13'sd3
                    + 13'(sample[part][3]);
        x0[part] <= sample[part][1];
      end
      mu2       <= mu;
      mu_square <= mu_product[19:6];

      // Stage 3: linear and square terms
      for (int part = 0; part < 2; part++) begin
        term1[part]    <= c1[part] * $signed({1'b0, mu2});
        term2[part]    <= c2[part] * $signed({1'b0, mu_square});
        c3_delay[part] <= c3[part];
        x0_delay[part] <= x0[part];
      end
      mu_cube <= cube_product[23:10];

      // Stage 4: cube term and partial sum
      for (int part = 0; part < 2; part++) begin
        term3[part]   <= c3_delay[part] * $signed({1'b0, mu_cube});
        partial[part] <= (31'(x0_delay[part]) * 31'sd6 <<< 14)
                         + (31'(term1[part]) <<< 4)
                         + 31'(term2[part]);
      end

      // Stage 5: full sum
      for (int part = 0; part < 2; part++) begin
        total[part] <= partial[part] + 31'(term3[part]);
      end

      // Stage 6: divide by 6144, round and saturate
      for (int part = 0; part < 2; part++) begin
        result[part] <= saturate(total[part]);
      end
    end
  end

  assign out_i = result[0];
  assign out_q = result[1];

  // Scale by 2731 / 2^28, which is 1 / 6144 within 0.01 percent
  function automatic logic signed [9:0] saturate(input logic signed [30:0] value);
    logic signed [43:0] scaled;
    logic signed [15:0] rounded;
    scaled  = 44'(value) * 44'sd2731 + 44'sd134217728;
    rounded = 16'(scaled >>> 28);
    if (rounded > 16'sd511) begin
      return 10'sd511;
    end
    if (rounded < -16'sd512) begin
      return -10'sd512;
    end
    return 10'(rounded);
  endfunction

endmodule
