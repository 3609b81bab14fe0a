// ----------------------------------------------------------------------------
// reset_sync.sv  Asynchronous assertion, synchronous release
// ----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Scan shift blocks the clear, because a scan flop may drive rst_n_in and
  // would otherwise wipe the next flop of its chain
  assign clear_n = rst_n_in | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan shift holds every domain reset off
  assign rst_n_out = stage2 | test_mode;

endmodule
