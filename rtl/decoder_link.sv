// ----------------------------------------------------------------------------
// decoder_link.sv  Symbol FIFO read side to the decoder link
// ----------------------------------------------------------------------------
module decoder_link (
  input  logic        clk,
  input  logic        pin_rst_n,
  input  logic        pin_released,

  // Symbol FIFO read side
  input  logic        fifo_valid,
  input  logic [32:0] fifo_data,
  output logic        fifo_ready,

  // Decoder link
  output logic [31:0] sym_data,
  output logic        sym_first,
  output logic        sym_valid,
  input  logic        sym_ready
);

  logic loaded;
  logic load;

  assign fifo_ready = !loaded || sym_ready;
  assign load       = fifo_valid && fifo_ready;

  // Output register on the ungated clock, outside the stop reset. A pending
  // word stays until accepted; the frozen FIFO loads nothing after quiet.
  always_ff @(posedge clk) begin
    if (!pin_released) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end else if (sym_ready) begin
      loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sym_data <= fifo_data[31:0];
    end
  end

  // sym_first is a control output, so it is cleared with the link and never unknown
  always_ff @(posedge clk) begin
    if (!pin_released) begin
      sym_first <= 1'b0;
    end else if (load) begin
      sym_first <= fifo_data[32];
    end
  end

  // The pin reset withdraws the word at once, ahead of the synchronized clear
  assign sym_valid = loaded && pin_rst_n;

endmodule
