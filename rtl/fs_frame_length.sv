// ----------------------------------------------------------------------------
// fs_frame_length.sv  PL frame length in symbols, pilots on
// ----------------------------------------------------------------------------
module fs_frame_length (
  input  logic [4:0]  modcod,
  input  logic        short_frame,
  output logic [15:0] length
);

  // MODCOD 0 counts as QPSK and 29 to 31 as 32APSK.
  always_comb begin
    if (modcod < 5'd12) begin
      length = short_frame ? 16'd8370 : 16'd33282;
    end else if (modcod < 5'd18) begin
      length = short_frame ? 16'd5598 : 16'd22194;
    end else if (modcod < 5'd24) begin
      length = short_frame ? 16'd4212 : 16'd16686;
    end else begin
      length = short_frame ? 16'd3402 : 16'd13338;
    end
  end

endmodule
