// ----------------------------------------------------------------------------
// fs_correlator.sv  Differential correlator over the PL header
// ----------------------------------------------------------------------------
module fs_correlator (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [7:0]  in_re,
  input  logic signed [7:0]  in_im,
  input  logic        [89:0] pattern,
  output logic signed [14:0] corr_re,
  output logic signed [14:0] corr_im
);

  localparam int TERMS      = 89;
  localparam int DIFF_SHIFT = 5;
  localparam int DIFF_LIMIT = 127;
  localparam int GROUP      = 6;
  localparam int GROUPS     = (TERMS + GROUP - 1) / GROUP;
  localparam int BLOCK      = 4;
  localparam int BLOCKS     = (GROUPS + BLOCK - 1) / BLOCK;

  function automatic logic signed [7:0] clip_term(input logic signed [16:0] value);
    logic signed [16:0] shifted;
    shifted = value >>> DIFF_SHIFT;
    if (shifted > 17'(DIFF_LIMIT)) begin
      return 8'sd127;
    end
    if (shifted < -17'(DIFF_LIMIT)) begin
      return -8'sd127;
    end
    return shifted[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Symbol clock
  // --------------------------------------------------------------------------
  logic clk_valid;

  clock_gate u_valid_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (clk_valid)
  );

  // --------------------------------------------------------------------------
  // Differential product
  // --------------------------------------------------------------------------
  logic signed [7:0]  current_re;
  logic signed [7:0]  current_im;
  logic signed [7:0]  previous_re;
  logic signed [7:0]  previous_im;
  logic signed [15:0] product_rr;
  logic signed [15:0] product_ii;
  logic signed [15:0] product_ir;
  logic signed [15:0] product_ri;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [7:0]  term_re;
  logic signed [7:0]  term_im;

  always_ff @(posedge clk_valid) begin
    current_re  <= in_re;
    current_im  <= in_im;
    previous_re <= current_re;
    previous_im <= current_im;
    product_rr  <= current_re * previous_re;
    product_ii  <= current_im * previous_im;
    product_ir  <= current_im * previous_re;
    product_ri  <= current_re * previous_im;
  end

  assign diff_re = 17'(product_rr) + 17'(product_ii);
  assign diff_im = 17'(product_ir) - 17'(product_ri);

  // Rotate by -j so that a clean header lands on the positive real axis.
  assign term_re = clip_term(diff_im);
  assign term_im = -clip_term(diff_re);

  // --------------------------------------------------------------------------
  // Term line, newest term at the top
  // --------------------------------------------------------------------------
  logic signed [7:0] line_re [1:TERMS];
  logic signed [7:0] line_im [1:TERMS];

  always_ff @(posedge clk_valid) begin
    line_re[TERMS] <= term_re;
    line_im[TERMS] <= term_im;
    for (int k = 1; k < TERMS; k++) begin
      line_re[k] <= line_re[k + 1];
      line_im[k] <= line_im[k + 1];
    end
  end

  // --------------------------------------------------------------------------
  // Term signs from the header pattern
  // --------------------------------------------------------------------------
  // The pi/2-BPSK base point alternates, so even terms carry an extra sign.
  // A negated term is taken as its complement, and the count of negated
  // terms is added back in the last stage.
  logic [TERMS:1] negate;
  logic [6:0]     negate_count;
  logic [6:0]     ones;

  always_comb begin
    ones = '0;
    for (int k = 1; k <= TERMS; k++) begin
      ones = ones + 7'(negate[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= TERMS; k++) begin
      negate[k] <= pattern[k] ^ pattern[k - 1] ^ ((k % 2) == 0);
    end
    negate_count <= ones;
  end

  // --------------------------------------------------------------------------
  // Sum of the signed terms in three stages
  // --------------------------------------------------------------------------
  logic signed [7:0]  signed_re [1:TERMS];
  logic signed [7:0]  signed_im [1:TERMS];
  logic signed [10:0] group_re  [GROUPS];
  logic signed [10:0] group_im  [GROUPS];
  logic signed [12:0] block_re  [BLOCKS];
  logic signed [12:0] block_im  [BLOCKS];
  logic signed [10:0] group_next_re [GROUPS];
  logic signed [10:0] group_next_im [GROUPS];
  logic signed [12:0] block_next_re [BLOCKS];
  logic signed [12:0] block_next_im [BLOCKS];
  logic signed [14:0] total_re;
  logic signed [14:0] total_im;

  always_comb begin
    for (int k = 1; k <= TERMS; k++) begin
      signed_re[k] = line_re[k] ^ {8{negate[k]}};
      signed_im[k] = line_im[k] ^ {8{negate[k]}};
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_next_re[g] = '0;
      group_next_im[g] = '0;
      for (int k = g * GROUP + 1; k <= g * GROUP + GROUP && k <= TERMS; k++) begin
        group_next_re[g] = group_next_re[g] + 11'(signed_re[k]);
        group_next_im[g] = group_next_im[g] + 11'(signed_im[k]);
      end
    end
    for (int b = 0; b < BLOCKS; b++) begin
      block_next_re[b] = '0;
      block_next_im[b] = '0;
      for (int g = b * BLOCK; g < b * BLOCK + BLOCK && g < GROUPS; g++) begin
        block_next_re[b] = block_next_re[b] + 13'(group_re[g]);
        block_next_im[b] = block_next_im[b] + 13'(group_im[g]);
      end
    end
    total_re = 15'(negate_count);
    total_im = 15'(negate_count);
    for (int b = 0; b < BLOCKS; b++) begin
      total_re = total_re + 15'(block_re[b]);
      total_im = total_im + 15'(block_im[b]);
    end
  end

  always_ff @(posedge clk_valid) begin
    group_re <= group_next_re;
    group_im <= group_next_im;
    block_re <= block_next_re;
    block_im <= block_next_im;
    corr_re  <= total_re;
    corr_im  <= total_im;
  end

endmodule
