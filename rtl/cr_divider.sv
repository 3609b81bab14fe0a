// ----------------------------------------------------------------------------
// cr_divider.sv  Restoring divider, one quotient bit a step
// ----------------------------------------------------------------------------
module cr_divider (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic        step,
  input  logic [23:0] numerator,
  input  logic [10:0] denominator,
  output logic [23:0] quotient
);

  logic [23:0] dividend;
  logic [10:0] divisor;
  logic [10:0] remainder;
  logic [11:0] trial;
  logic        fits;
  logic        clk_load;
  logic        clk_step;

  assign trial = {remainder, dividend[23]};
  assign fits  = trial >= {1'b0, divisor};

  // Divisor on a load
  clock_gate u_load_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (clk_load)
  );

  // Load and division steps
  clock_gate u_step_gate (
    .clk     (clk),
    .en      (load || step),
    .test_en (scan_en),
    .gclk    (clk_step)
  );

  always_ff @(posedge clk_load) begin
    divisor <= denominator;
  end

  always_ff @(posedge clk_step) begin
    if (load) begin
      dividend  <= numerator;
      remainder <= 11'd0;
      quotient  <= 24'd0;
    end else begin
      dividend  <= {dividend[22:0], 1'b0};
      remainder <= fits ? 11'(trial - {1'b0, divisor}) : trial[10:0];
      quotient  <= {quotient[22:0], fits};
    end
  end

endmodule
