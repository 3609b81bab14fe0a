// ----------------------------------------------------------------------------
// cr_cordic.sv  Iterative vectoring CORDIC, angle in 2^-16 cycles
// ----------------------------------------------------------------------------
module cr_cordic (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load,
  input  logic               step,
  input  logic signed [14:0] in_x,
  input  logic signed [14:0] in_y,
  output logic [15:0]        angle
);

  logic signed [16:0] x;
  logic signed [16:0] y;
  logic [15:0]        z;
  logic [3:0]         iteration;
  logic signed [16:0] x_shifted;
  logic signed [16:0] y_shifted;
  logic [15:0]        arctangent;
  logic               clk_iterate;

  // round(atan(2^-i) / 2 pi * 2^16)
  always_comb begin
    case (iteration)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      4'd11:   arctangent = 16'd5;
      4'd12:   arctangent = 16'd3;
      default: arctangent = 16'd1;
    endcase
  end

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // Load and iterations only
  clock_gate u_iterate_gate (
    .clk     (clk),
    .en      (load || step),
    .test_en (scan_en),
    .gclk    (clk_iterate)
  );

  // Left half-plane is turned by half a cycle first
  always_ff @(posedge clk_iterate) begin
    if (load) begin
      iteration <= 4'd0;
      if (in_x < 0) begin
        x <= -17'(in_x);
        y <= -17'(in_y);
        z <= 16'h8000;
      end else begin
        x <= 17'(in_x);
        y <= 17'(in_y);
        z <= 16'h0000;
      end
    end else begin
      iteration <= iteration + 4'd1;
      if (!y[16]) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arctangent;
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arctangent;
      end
    end
  end

  assign angle = z;

endmodule
