// ----------------------------------------------------------------------------
// bbf_passthrough.sv  Two-stage baseband-frame bus pass-through
// ----------------------------------------------------------------------------
module bbf_passthrough (
  input  logic         clk,
  input  logic [135:0] bbf_in,
  output logic [135:0] bbf_out
);

  logic [135:0] south_stage;

  // Ungated clock and no reset, so the latency stays two through a dec stop
  always_ff @(posedge clk) begin
    south_stage <= bbf_in;
    bbf_out     <= south_stage;
  end

endmodule
