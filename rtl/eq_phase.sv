// ----------------------------------------------------------------------------
// eq_phase.sv  Known-symbol phase measurement and output rotator
// ----------------------------------------------------------------------------
module eq_phase (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic               measure,
  input  logic               dd,
  input  logic [4:0]         cfg_modcod,
  input  logic               ref_negative_real,
  input  logic               ref_negative_imag,
  input  logic signed [10:0] y_real,
  input  logic signed [10:0] y_imag,
  output logic signed [9:0]  rotator_real,
  output logic signed [9:0]  rotator_imag
);

  // --------------------------------------------------------------------------
  // Sum of y times the conjugate reference sign over one known block
  // --------------------------------------------------------------------------

  logic signed [19:0] sum_real;
  logic signed [19:0] sum_imag;
  logic signed [19:0] base_real;
  logic signed [19:0] base_imag;
  logic signed [19:0] term_real;
  logic signed [19:0] term_imag;
  logic signed [19:0] y_real_signed;
  logic signed [19:0] y_imag_signed;
  logic               known_last;
  logic               block_end;

  assign y_real_signed = ref_negative_real ? -20'(y_real) : 20'(y_real);
  assign y_imag_signed = ref_negative_imag ? -20'(y_imag) : 20'(y_imag);

  always_comb begin
    term_real = y_real_signed + y_imag_signed;
    term_imag = (ref_negative_real ? -20'(y_imag) : 20'(y_imag))
              - (ref_negative_imag ? -20'(y_real) : 20'(y_real));
  end

  assign base_real = known_last ? sum_real : 20'sd0;
  assign base_imag = known_last ? sum_imag : 20'sd0;
  assign block_end = known_last && !measure;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_real   <= '0;
      sum_imag   <= '0;
      known_last <= 1'b0;
    end else if (advance) begin
      known_last <= measure;
      if (measure) begin
        sum_real <= base_real + term_real;
        sum_imag <= base_imag + term_imag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fold into the first octant
  // --------------------------------------------------------------------------

  logic signed [20:0] wide_real;
  logic signed [20:0] wide_imag;
  logic [1:0]         quadrant_next;
  logic [20:0]        u_next;
  logic [20:0]        v_next;

  assign wide_real = 21'(sum_real);
  assign wide_imag = 21'(sum_imag);

  always_comb begin
    if (wide_real > 0 && wide_imag >= 0) begin
      quadrant_next = 2'd0;
      u_next        = wide_real;
      v_next        = wide_imag;
    end else if (wide_real <= 0 && wide_imag > 0) begin
      quadrant_next = 2'd1;
      u_next        = wide_imag;
      v_next        = -wide_real;
    end else if (wide_real < 0 && wide_imag <= 0) begin
      quadrant_next = 2'd2;
      u_next        = -wide_real;
      v_next        = -wide_imag;
    end else if (wide_real >= 0 && wide_imag < 0) begin
      quadrant_next = 2'd3;
      u_next        = -wide_imag;
      v_next        = wide_real;
    end else begin
      quadrant_next = 2'd0;
      u_next        = '0;
      v_next        = '0;
    end
  end

  logic [1:0]  quadrant;
  logic        mirror;
  logic [19:0] a_fold;
  logic [19:0] b_fold;
  logic        done_fold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant  <= '0;
      mirror    <= 1'b0;
      a_fold    <= '0;
      b_fold    <= '0;
      done_fold <= 1'b0;
    end else if (advance) begin
      done_fold <= block_end;
      quadrant  <= quadrant_next;
      mirror    <= v_next > u_next;
      a_fold    <= (v_next > u_next) ? v_next[19:0] : u_next[19:0];
      b_fold    <= (v_next > u_next) ? u_next[19:0] : v_next[19:0];
    end
  end

  // --------------------------------------------------------------------------
  // Angle in 5.625 degree steps
  // --------------------------------------------------------------------------

  localparam int SECTORS = 8;
  localparam logic [27:0] SECTOR_TAN [SECTORS] = '{
    28'd13, 28'd38, 28'd64, 28'd92, 28'd121, 28'd153, 28'd190, 28'd232
  };

  logic [27:0] a_wide;
  logic [27:0] b_scaled;
  logic [3:0]  sector_next;

  assign a_wide   = {8'd0, a_fold};
  assign b_scaled = {b_fold, 8'd0};

  always_comb begin
    sector_next = '0;
    for (int k = 0; k < SECTORS; k++) begin
      if (b_scaled > a_wide * SECTOR_TAN[k]) begin
        sector_next = 4'(k + 1);
      end
    end
  end

  logic [1:0] quadrant_sector;
  logic       mirror_sector;
  logic [3:0] sector;
  logic       done_sector;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant_sector <= '0;
      mirror_sector   <= 1'b0;
      sector          <= '0;
      done_sector     <= 1'b0;
    end else if (advance) begin
      done_sector     <= done_fold;
      quadrant_sector <= quadrant;
      mirror_sector   <= mirror;
      sector          <= sector_next;
    end
  end

  // --------------------------------------------------------------------------
  // Angle in 64 steps, loaded at the end of each known block
  // --------------------------------------------------------------------------

  logic [5:0] candidate;
  logic       done_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate  <= '0;
      done_angle <= 1'b0;
    end else if (advance) begin
      candidate  <= {quadrant_sector, 4'd0} + (mirror_sector ? 6'd16 - 6'(sector) : 6'(sector));
      done_angle <= done_sector;
    end
  end

  // In DD mode a new angle is taken only as a slip of at least half the
  // constellation's smallest one. Smaller changes are left to LMS, so that
  // noise on the measurement does not turn the output.
  logic [5:0] threshold;
  logic [5:0] change;
  logic       slip;
  logic [5:0] angle;

  always_comb begin
    if (cfg_modcod < 5'd12) begin
      threshold = 6'd8;
    end else if (cfg_modcod < 5'd18) begin
      threshold = 6'd4;
    end else if (cfg_modcod < 5'd24) begin
      threshold = 6'd3;
    end else begin
      threshold = 6'd2;
    end
  end

  assign change = candidate - angle;
  assign slip   = change >= threshold && change <= 6'd0 - threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
    end else if (advance && done_angle && (!dd || slip)) begin
      angle <= candidate;
    end
  end

  // --------------------------------------------------------------------------
  // Conjugate unit vector at radius 256
  // --------------------------------------------------------------------------

  logic [3:0]        fraction;
  logic [3:0]        vector_sector;
  logic signed [9:0] vector_cos;
  logic signed [9:0] vector_sin;

  assign fraction      = angle[3:0];
  assign vector_sector = (fraction > 4'd8) ? 4'd0 - fraction : fraction;

  always_comb begin
    case (vector_sector)
      4'd0:    {vector_cos, vector_sin} = {10'sd256, 10'sd0};
      4'd1:    {vector_cos, vector_sin} = {10'sd255, 10'sd25};
      4'd2:    {vector_cos, vector_sin} = {10'sd251, 10'sd50};
      4'd3:    {vector_cos, vector_sin} = {10'sd245, 10'sd74};
      4'd4:    {vector_cos, vector_sin} = {10'sd237, 10'sd98};
      4'd5:    {vector_cos, vector_sin} = {10'sd226, 10'sd121};
      4'd6:    {vector_cos, vector_sin} = {10'sd213, 10'sd142};
      4'd7:    {vector_cos, vector_sin} = {10'sd198, 10'sd162};
      default: {vector_cos, vector_sin} = {10'sd181, 10'sd181};
    endcase
  end

  logic signed [9:0] swap_u;
  logic signed [9:0] swap_v;
  logic signed [9:0] unfold_real;
  logic signed [9:0] unfold_imag;

  always_comb begin
    swap_u = (fraction > 4'd8) ? vector_sin : vector_cos;
    swap_v = (fraction > 4'd8) ? vector_cos : vector_sin;
    case (angle[5:4])
      2'd1: begin
        unfold_real = -swap_v;
        unfold_imag = swap_u;
      end
      2'd2: begin
        unfold_real = -swap_u;
        unfold_imag = -swap_v;
      end
      2'd3: begin
        unfold_real = swap_v;
        unfold_imag = -swap_u;
      end
      default: begin
        unfold_real = swap_u;
        unfold_imag = swap_v;
      end
    endcase
  end

  assign rotator_real = unfold_real;
  assign rotator_imag = -unfold_imag;

endmodule
