// ----------------------------------------------------------------------------
// fs_cordic.sv  Iterative CORDIC angle of the header correlation
// ----------------------------------------------------------------------------
module fs_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [14:0] in_re,
  input  logic signed [14:0] in_im,
  output logic signed [15:0] angle
);

  localparam int STEPS = 14;
  localparam int WIDTH = 19;

  // atan(2^-k) in units of 2^-20 turn, padded to a power of two
  localparam logic [19:0] ATAN [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,    20'd41,    20'd20,   20'd0,    20'd0
  };

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic        [19:0]      turn;
  logic        [3:0]       step;
  logic                    busy;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic signed [WIDTH-1:0] start_re;
  logic signed [WIDTH-1:0] start_im;

  // Two guard bits below the correlation
  assign start_re = WIDTH'(in_re) <<< 2;
  assign start_im = WIDTH'(in_im) <<< 2;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  // --------------------------------------------------------------------------
  // Iterations
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != 4'(STEPS - 1));
      step <= step + 4'd1;
    end
  end

  // Left half-plane inputs are turned by half a turn first.
  always_ff @(posedge clk) begin
    if (start) begin
      if (in_re < 0) begin
        x    <= -start_re;
        y    <= -start_im;
        turn <= 20'h80000;
      end else begin
        x    <= start_re;
        y    <= start_im;
        turn <= '0;
      end
    end else if (busy) begin
      if (y >= 0) begin
        x    <= x + y_shifted;
        y    <= y - x_shifted;
        turn <= turn + ATAN[step];
      end else begin
        x    <= x - y_shifted;
        y    <= y + x_shifted;
        turn <= turn - ATAN[step];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rounded angle
  // --------------------------------------------------------------------------
  assign angle = 16'((turn + 20'd8) >> 4);

endmodule
