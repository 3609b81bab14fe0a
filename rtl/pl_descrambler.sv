// ----------------------------------------------------------------------------
// pl_descrambler.sv  Symbol tagger for kind, rotation and index
// ----------------------------------------------------------------------------
module pl_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic        in_hdr_end,
  input  logic [15:0] in_freq,
  input  logic        in_freq_valid,
  input  logic [4:0]  cfg_modcod,
  input  logic        cfg_short,
  input  logic [17:0] cfg_gold_n,
  output logic        out_valid,
  output logic [39:0] out_data,
  output logic [1:0]  out_kind,
  output logic [1:0]  out_rot,
  output logic [15:0] out_index,
  output logic        out_hdr_end,
  output logic [15:0] out_freq,
  output logic        out_freq_valid
);

  localparam logic [1:0]  KIND_HEADER  = 2'd0;
  localparam logic [1:0]  KIND_DATA    = 2'd1;
  localparam logic [1:0]  KIND_PILOT   = 2'd2;
  localparam logic [1:0]  KIND_UNKNOWN = 2'd3;
  localparam logic [15:0] HEADER_END   = 16'd89;
  localparam logic [10:0] SEGMENT_DATA = 11'd1440;
  localparam logic [10:0] SEGMENT_LAST = 11'd1475;
  localparam logic [17:0] X_INIT       = 18'h00001;
  localparam logic [17:0] Y_INIT       = 18'h3FFFF;
  localparam logic [17:0] X_LATE_MASK  = 18'h08050;
  localparam logic [17:0] Y_LATE_MASK  = 18'h0FF60;
  localparam logic [4:0]  JUMP_LAST    = 5'd19;

  // --------------------------------------------------------------------------
  // GF(2) helpers for x(i+18) = x(i+7) + x(i)
  // --------------------------------------------------------------------------
  function automatic logic [17:0] x_step(input logic [17:0] state);
    return {state[0] ^ state[7], state[17:1]};
  endfunction

  function automatic logic [17:0] y_step(input logic [17:0] state);
    return {state[0] ^ state[5] ^ state[7] ^ state[10], state[17:1]};
  endfunction

  // a^2 mod (x^18 + x^7 + 1)
  function automatic logic [17:0] square_mod(input logic [17:0] a);
    logic [34:0] wide;
    wide = '0;
    for (int k = 0; k < 18; k++) begin
      wide[2 * k] = a[k];
    end
    for (int k = 34; k >= 18; k--) begin
      wide[k - 18] = wide[k - 18] ^ wide[k];
      wide[k - 11] = wide[k - 11] ^ wide[k];
    end
    return wide[17:0];
  endfunction

  // a * x mod (x^18 + x^7 + 1)
  function automatic logic [17:0] times_x_mod(input logic [17:0] a);
    return {a[16:0], 1'b0} ^ {10'b0, a[17], 6'b0, a[17]};
  endfunction

  // State for r(x) = x^n mod p(x): the sum of the states k steps after X_INIT
  function automatic logic [17:0] state_from_poly(input logic [17:0] r);
    logic [17:0] basis;
    logic [17:0] result;
    basis  = X_INIT;
    result = '0;
    for (int k = 0; k < 18; k++) begin
      result = result ^ ({18{r[k]}} & basis);
      basis  = x_step(basis);
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // x start state for code n
  // --------------------------------------------------------------------------
  // x^n mod p(x) is built MSB first by square and multiply, one bit a cycle,
  // and the pass repeats every 20 cycles so that a new code index is taken
  // up within 40 cycles without a change detector.
  logic [4:0]  jump_count;
  logic [17:0] jump_code;
  logic [17:0] jump_poly;
  logic [17:0] x_start;
  logic [17:0] squared;

  assign squared = square_mod(jump_poly);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_count <= '0;
      x_start    <= X_INIT;
    end else begin
      jump_count <= (jump_count == JUMP_LAST) ? 5'd0 : jump_count + 5'd1;
      if (jump_count == JUMP_LAST) begin
        x_start <= state_from_poly(jump_poly);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (jump_count == 5'd0) begin
      jump_poly <= 18'd1;
      jump_code <= cfg_gold_n;
    end else if (jump_count != JUMP_LAST) begin
      jump_poly <= jump_code[17] ? times_x_mod(squared) : squared;
      jump_code <= {jump_code[16:0], 1'b0};
    end
  end

  // --------------------------------------------------------------------------
  // Frame position
  // --------------------------------------------------------------------------
  logic [15:0] frame_length;
  logic [15:0] index_next;
  logic [10:0] segment;
  logic        known;
  logic [17:0] gold_x;
  logic [17:0] gold_y;
  logic [1:0]  rotation;

  fs_frame_length u_length (
    .modcod      (cfg_modcod),
    .short_frame (cfg_short),
    .length      (frame_length)
  );

  assign index_next  = (out_index == frame_length - 16'd1) ? 16'd0 : out_index + 16'd1;
  assign rotation[0] = gold_x[0] ^ gold_y[0];
  assign rotation[1] = ^{gold_x & X_LATE_MASK, gold_y & Y_LATE_MASK};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      known     <= 1'b0;
      out_kind  <= KIND_UNKNOWN;
      out_rot   <= '0;
      out_index <= '0;
      segment   <= '0;
      gold_x    <= X_INIT;
      gold_y    <= Y_INIT;
    end else if (in_valid) begin
      if (in_hdr_end) begin
        known     <= 1'b1;
        out_kind  <= KIND_HEADER;
        out_rot   <= '0;
        out_index <= HEADER_END;
        segment   <= '0;
        gold_x    <= x_start;
        gold_y    <= Y_INIT;
      end else if (!known) begin
        out_kind  <= KIND_UNKNOWN;
        out_rot   <= '0;
        out_index <= '0;
      end else if (index_next < 16'd90) begin
        out_kind  <= KIND_HEADER;
        out_rot   <= '0;
        out_index <= index_next;
        // A predicted header end that frame_sync does not confirm ends the frame count.
        if (index_next == HEADER_END) begin
          known <= 1'b0;
        end
      end else begin
        out_kind  <= (segment < SEGMENT_DATA) ? KIND_DATA : KIND_PILOT;
        out_rot   <= rotation;
        out_index <= index_next;
        segment   <= (segment == SEGMENT_LAST) ? 11'd0 : segment + 11'd1;
        gold_x    <= x_step(gold_x);
        gold_y    <= y_step(gold_y);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass-through
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      out_hdr_end    <= 1'b0;
      out_freq_valid <= 1'b0;
    end else begin
      out_valid      <= in_valid;
      out_hdr_end    <= in_valid & in_hdr_end;
      out_freq_valid <= in_valid & in_freq_valid;
    end
  end

  // Symbol clock
  logic clk_valid;

  clock_gate u_valid_gate (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (clk_valid)
  );

  always_ff @(posedge clk_valid) begin
    out_data <= in_data;
    out_freq <= in_freq;
  end

endmodule
