// ----------------------------------------------------------------------------
// plheader_pattern.sv  PL header sign bits for the programmed MODCOD
// ----------------------------------------------------------------------------
module plheader_pattern (
  input  logic [4:0]  modcod,
  input  logic        short_frame,
  output logic [89:0] bits
);

  localparam logic [25:0] SOF          = 26'h18D2E82;
  localparam logic [63:0] PLS_SCRAMBLE = 64'h719D83C953422DFF;

  // (32,6) Reed-Muller rows, first code bit in the MSB
  localparam logic [31:0] ROW0 = 32'h55555555;
  localparam logic [31:0] ROW1 = 32'h33333333;
  localparam logic [31:0] ROW2 = 32'h0F0F0F0F;
  localparam logic [31:0] ROW3 = 32'h00FF00FF;
  localparam logic [31:0] ROW4 = 32'h0000FFFF;
  localparam logic [31:0] ROW5 = 32'hFFFFFFFF;

  logic [31:0] code_word;

  // Reed-Muller code word
  assign code_word = ({32{modcod[4]}}   & ROW0)
                   ^ ({32{modcod[3]}}   & ROW1)
                   ^ ({32{modcod[2]}}   & ROW2)
                   ^ ({32{modcod[1]}}   & ROW3)
                   ^ ({32{modcod[0]}}   & ROW4)
                   ^ ({32{short_frame}} & ROW5);

  // Pilots are always on, so every code bit is followed by its complement.
  always_comb begin
    for (int k = 0; k < 26; k++) begin
      bits[k] = SOF[25 - k];
    end
    for (int k = 0; k < 32; k++) begin
      bits[26 + 2 * k]     = code_word[31 - k] ^ PLS_SCRAMBLE[63 - 2 * k];
      bits[26 + 2 * k + 1] = ~code_word[31 - k] ^ PLS_SCRAMBLE[62 - 2 * k];
    end
  end

endmodule
