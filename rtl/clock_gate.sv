// ----------------------------------------------------------------------------
// clock_gate.sv  Latch-based glitch-free clock gate
// ----------------------------------------------------------------------------
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Kit cell with test enable, so synthesis keeps one latch per gate
  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
