// ----------------------------------------------------------------------------
// tr_farrow.sv  Cubic Lagrange Farrow interpolator, complex
// ----------------------------------------------------------------------------
module tr_farrow (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                enable,
  input  logic [79:0]         window,
  input  logic [7:0]          mu,
  output logic signed [9:0]   out_i,
  output logic signed [9:0]   out_q
);

  // Coefficients and powers of mu
  logic signed [13:0] c1 [2];
  logic signed [13:0] c2 [2];
  logic signed [12:0] c3 [2];
  logic signed [9:0]  x0 [2];
  logic [7:0]         mu_delay;
  logic [9:0]         mu_square;

  // Products
  logic signed [19:0] term1 [2];
  logic signed [19:0] term2 [2];
  logic signed [12:0] c3_delay [2];
  logic signed [9:0]  x0_delay [2];
  logic [9:0]         mu_cube;

  // Sums
  logic signed [21:0] partial [2];
  logic signed [19:0] term3 [2];
  logic signed [21:0] total [2];
  logic signed [9:0]  result [2];

  logic signed [9:0]  sample [2][4];
  logic [15:0]        mu_product;
  logic [17:0]        cube_product;
  logic signed [22:0] linear_product [2];
  logic signed [24:0] square_product [2];
  logic signed [23:0] cube_term [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int tap = 0; tap < 4; tap++) begin
        sample[part][tap] = $signed(window[20 * tap + 10 * part +: 10]);
      end
    end
  end

  assign mu_product   = mu * mu;
  assign cube_product = mu_square * mu_delay;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      linear_product[part] = c1[part] * $signed({1'b0, mu_delay});
      square_product[part] = c2[part] * $signed({1'b0, mu_square});
      cube_term[part]      = c3_delay[part] * $signed({1'b0, mu_cube});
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
    mu_delay  <= mu;
    mu_square <= mu_product[15:6];

    // Stage 3: linear and square terms
    for (int part = 0; part < 2; part++) begin
      term1[part]    <= linear_product[part][21:2];
      term2[part]    <= square_product[part][23:4];
      c3_delay[part] <= c3[part];
      x0_delay[part] <= x0[part];
    end
    mu_cube <= cube_product[17:8];

    // Stage 4: cube term and partial sum
    for (int part = 0; part < 2; part++) begin
      term3[part]   <= cube_term[part][23:4];
      partial[part] <= (22'(x0_delay[part]) * 22'sd6 <<< 6)
                       + 22'(term1[part])
                       + 22'(term2[part]);
    end

    // Stage 5: full sum
    for (int part = 0; part < 2; part++) begin
      total[part] <= partial[part] + 22'(term3[part]);
    end

    // Stage 6: divide by 384, round and saturate
    for (int part = 0; part < 2; part++) begin
      result[part] <= saturate(total[part]);
    end
  end

  assign out_i = result[0];
  assign out_q = result[1];

  // Scale by 2731 / 2^20, which is 1 / 384 within 0.01 percent
  function automatic logic signed [9:0] saturate(input logic signed [21:0] value);
    logic signed [35:0] scaled;
    logic signed [15:0] rounded;
    scaled  = 36'(value) * 36'sd2731 + 36'sd524288;
    rounded = 16'(scaled >>> 20);
    if (rounded > 16'sd511) begin
      return 10'sd511;
    end
    if (rounded < -16'sd512) begin
      return -10'sd512;
    end
    return 10'(rounded);
  endfunction

endmodule
