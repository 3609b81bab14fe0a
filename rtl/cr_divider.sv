// ----------------------------------------------------------------------------
// cr_divider.sv  Restoring divider, one quotient bit a step
// ----------------------------------------------------------------------------
module cr_divider (
  input  logic        clk,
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

  assign trial = {remainder, dividend[23]};
  assign fits  = trial >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (load) begin
      dividend  <= numerator;
      divisor   <= denominator;
      remainder <= 11'd0;
      quotient  <= 24'd0;
    end else if (step) begin
      dividend  <= {dividend[22:0], 1'b0};
      remainder <= fits ? 11'(trial - {1'b0, divisor}) : trial[10:0];
      quotient  <= {quotient[22:0], fits};
    end
  end

endmodule
