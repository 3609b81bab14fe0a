// ----------------------------------------------------------------------------
// sram_macro_model.sv  Behavioural model of the 2 KB SRAM macro
// ----------------------------------------------------------------------------
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [0:511];
  logic        read_pending;
  logic [8:0]  read_addr;

  // Port 0 latches on the rising edge
  always @(posedge clk0) begin
    read_pending <= !csb0 && web0;
    read_addr    <= addr0;
    if (!csb0 && !web0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0[lane]) begin
          mem[addr0][lane*8 +: 8] <= din0[lane*8 +: 8];
        end
      end
    end
  end

  // Read data after the falling edge, as the macro gives it
  always @(negedge clk0) begin
    if (read_pending) begin
      dout0 <= mem[read_addr];
    end
  end

  // Port 1 is unused by the design
  always @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= mem[addr1];
    end
  end

endmodule
