// ----------------------------------------------------------------------------
// sram_512x32.sv  Single-port wrapper of the 2 KB sky130 SRAM
// ----------------------------------------------------------------------------
module sram_512x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        test_mode,
  input  logic        scan_en
);

  logic select_n;
  logic write_n;
  logic clk_select;

  // Scan shift holds the macro deselected
  assign select_n = ~(cs & ~test_mode);
  assign write_n  = ~we;

  // The macro draws power on every clk0 edge, so it is clocked in selected
  // cycles only. A deselected edge would only clear its pending read, and
  // dout0 moves only on the falling edge after a selected read.
  clock_gate u_select_gate (
    .clk     (clk),
    .en      (~select_n),
    .test_en (scan_en),
    .gclk    (clk_select)
  );

  // Port 1 is held deselected; rdata arrives after the falling edge
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk_select),
    .csb0   (select_n),
    .web0   (write_n),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

endmodule
