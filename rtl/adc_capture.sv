// ----------------------------------------------------------------------------
// adc_capture.sv  Converter input registers ahead of the sample FIFO
// ----------------------------------------------------------------------------
module adc_capture (
  input  logic        clk,
  input  logic        capture_enable,
  input  logic [39:0] adc_data,
  output logic        push_valid,
  output logic [39:0] push_data
);

  // No reset: the sample FIFO is stopped through the synchronized pin instead
  always_ff @(posedge clk) begin
    push_data  <= adc_data;
    push_valid <= capture_enable;
  end

endmodule
