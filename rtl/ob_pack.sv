// ----------------------------------------------------------------------------
// ob_pack.sv  Soft-symbol pairing into buffer words
// ----------------------------------------------------------------------------
module ob_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_first,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_first
);

  logic        in_frame;
  logic        half_valid;
  logic        half_first;
  logic [15:0] half_data;
  logic        clk_half;
  logic        clk_word;

  // Pairing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      half_valid <= 1'b0;
      half_first <= 1'b0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      if (in_valid) begin
        // A frame start drops any odd symbol left from the previous frame
        if (in_first) begin
          in_frame   <= 1'b1;
          half_valid <= 1'b1;
          half_first <= 1'b1;
        end else if (in_frame && half_valid) begin
          half_valid <= 1'b0;
          word_valid <= 1'b1;
          word_first <= half_first;
        end else if (in_frame) begin
          half_valid <= 1'b1;
          half_first <= 1'b0;
        end
      end
    end
  end

  // First symbol of a pair
  clock_gate u_half_gate (
    .clk     (clk),
    .en      (in_valid && (in_first || !half_valid)),
    .test_en (scan_en),
    .gclk    (clk_half)
  );

  // Second symbol, word complete
  clock_gate u_word_gate (
    .clk     (clk),
    .en      (in_valid && in_frame && !in_first && half_valid),
    .test_en (scan_en),
    .gclk    (clk_word)
  );

  // Symbol data
  always_ff @(posedge clk_half) begin
    half_data <= in_data;
  end

  always_ff @(posedge clk_word) begin
    word_data <= {in_data, half_data};
  end

endmodule
