// ----------------------------------------------------------------------------
// fs_correlator.sv  Differential correlator over the PL header
// ----------------------------------------------------------------------------
module fs_correlator (
  input  logic               clk,
  input  logic               in_valid,
  input  logic signed [7:0]  in_re,
  input  logic signed [7:0]  in_im,
  input  logic        [89:0] pattern,
  output logic signed [14:0] corr_re,
  output logic signed [14:0] corr_im
);

  localparam int TERMS       = 89;
  localparam int DIFF_SHIFT  = 5;
  localparam int DIFF_LIMIT  = 127;

  // Stage k holds a sum of k terms of at most 127, so it needs 8 + clog2(k) bits.
  function automatic int accumulator_width(input int k);
    return 8 + $clog2(k);
  endfunction

  function automatic int accumulator_offset(input int k);
    int offset;
    offset = 0;
    for (int j = 1; j < k; j++) begin
      offset += accumulator_width(j);
    end
    return offset;
  endfunction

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

  localparam int TOTAL_WIDTH = accumulator_offset(TERMS + 1);
  localparam int LAST_OFFSET = accumulator_offset(TERMS);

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
  logic signed [7:0]  term_re_pos;
  logic signed [7:0]  term_re_neg;
  logic signed [7:0]  term_im_pos;
  logic signed [7:0]  term_im_neg;
  logic        [TERMS:1] negate;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      current_re  <= in_re;
      current_im  <= in_im;
      previous_re <= current_re;
      previous_im <= current_im;
      product_rr  <= current_re * previous_re;
      product_ii  <= current_im * previous_im;
      product_ir  <= current_im * previous_re;
      product_ri  <= current_re * previous_im;
    end
  end

  assign diff_re = 17'(product_rr) + 17'(product_ii);
  assign diff_im = 17'(product_ir) - 17'(product_ri);

  // Rotate by -j so that a clean header lands on the positive real axis.
  assign term_re = clip_term(diff_im);
  assign term_im = -clip_term(diff_re);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      term_re_pos <= term_re;
      term_re_neg <= -term_re;
      term_im_pos <= term_im;
      term_im_neg <= -term_im;
    end
  end

  // --------------------------------------------------------------------------
  // Term signs from the header pattern
  // --------------------------------------------------------------------------
  // The pi/2-BPSK base point alternates, so even terms carry an extra sign.
  always_ff @(posedge clk) begin
    for (int k = 1; k <= TERMS; k++) begin
      negate[k] <= pattern[k] ^ pattern[k - 1] ^ ((k % 2) == 0);
    end
  end

  // --------------------------------------------------------------------------
  // Transposed sum, newest term on the last stage
  // --------------------------------------------------------------------------
  logic [TOTAL_WIDTH-1:0] sum_re;
  logic [TOTAL_WIDTH-1:0] sum_im;

  for (genvar k = 1; k <= TERMS; k++) begin : g_stage
    localparam int WIDTH  = accumulator_width(k);
    localparam int OFFSET = accumulator_offset(k);

    logic signed [WIDTH-1:0] before_re;
    logic signed [WIDTH-1:0] before_im;
    logic signed [7:0]       add_re;
    logic signed [7:0]       add_im;

    if (k == 1) begin : g_first
      assign before_re = '0;
      assign before_im = '0;
    end else begin : g_next
      localparam int BEFORE_WIDTH  = accumulator_width(k - 1);
      localparam int BEFORE_OFFSET = accumulator_offset(k - 1);
      assign before_re = WIDTH'($signed(sum_re[BEFORE_OFFSET +: BEFORE_WIDTH]));
      assign before_im = WIDTH'($signed(sum_im[BEFORE_OFFSET +: BEFORE_WIDTH]));
    end

    assign add_re = negate[k] ? term_re_neg : term_re_pos;
    assign add_im = negate[k] ? term_im_neg : term_im_pos;

    always_ff @(posedge clk) begin
      if (in_valid) begin
        sum_re[OFFSET +: WIDTH] <= before_re + WIDTH'(add_re);
        sum_im[OFFSET +: WIDTH] <= before_im + WIDTH'(add_im);
      end
    end
  end

  assign corr_re = $signed(sum_re[LAST_OFFSET +: 15]);
  assign corr_im = $signed(sum_im[LAST_OFFSET +: 15]);

endmodule
