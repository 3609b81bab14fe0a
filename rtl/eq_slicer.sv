// ----------------------------------------------------------------------------
// eq_slicer.sv  Nearest-point slicer for PSK and APSK rings
// ----------------------------------------------------------------------------
module eq_slicer (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               advance,
  input  logic signed [10:0] z_real,
  input  logic signed [10:0] z_imag,
  input  logic               header,
  input  logic [4:0]         cfg_modcod,
  output logic signed [7:0]  decision_real,
  output logic signed [7:0]  decision_imag,
  output logic signed [13:0] diff
);

  localparam logic [1:0] RING_15_45   = 2'd1;
  localparam logic [1:0] RING_0_22_45 = 2'd2;
  localparam logic [1:0] RING_0_45    = 2'd3;

  // tan of the decision angles in the octant, times 256
  localparam logic [17:0] TAN_11 = 18'd51;
  localparam logic [17:0] TAN_22 = 18'd106;
  localparam logic [17:0] TAN_30 = 18'd148;
  localparam logic [17:0] TAN_33 = 18'd171;

  // --------------------------------------------------------------------------
  // Symbol clock
  // --------------------------------------------------------------------------

  logic clk_advance;

  clock_gate u_advance_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clk_advance)
  );

  // --------------------------------------------------------------------------
  // Fold into the first octant
  // --------------------------------------------------------------------------

  logic [1:0]  quadrant_next;
  logic [10:0] u_next;
  logic [10:0] v_next;

  always_comb begin
    if (z_real > 0 && z_imag >= 0) begin
      quadrant_next = 2'd0;
      u_next        = z_real;
      v_next        = z_imag;
    end else if (z_real <= 0 && z_imag > 0) begin
      quadrant_next = 2'd1;
      u_next        = z_imag;
      v_next        = -z_real;
    end else if (z_real < 0 && z_imag <= 0) begin
      quadrant_next = 2'd2;
      u_next        = -z_real;
      v_next        = -z_imag;
    end else if (z_real >= 0 && z_imag < 0) begin
      quadrant_next = 2'd3;
      u_next        = -z_imag;
      v_next        = z_real;
    end else begin
      quadrant_next = 2'd0;
      u_next        = '0;
      v_next        = '0;
    end
  end

  logic signed [21:0] square_real_next;
  logic signed [21:0] square_imag_next;

  assign square_real_next = z_real * z_real;
  assign square_imag_next = z_imag * z_imag;

  logic [1:0]  quadrant_fold;
  logic        mirror_fold;
  logic [9:0]  a_fold;
  logic [9:0]  b_fold;
  logic [19:0] square_real;
  logic [19:0] square_imag;
  logic        header_fold;

  always_ff @(posedge clk_advance) begin
    quadrant_fold <= quadrant_next;
    mirror_fold   <= v_next > u_next;
    a_fold        <= (v_next > u_next) ? v_next[9:0] : u_next[9:0];
    b_fold        <= (v_next > u_next) ? u_next[9:0] : v_next[9:0];
    square_real   <= square_real_next[19:0];
    square_imag   <= square_imag_next[19:0];
    header_fold   <= header;
  end

  // --------------------------------------------------------------------------
  // Magnitude and octant angle
  // --------------------------------------------------------------------------

  logic [17:0] a_wide;
  logic [17:0] b_scaled;

  assign a_wide   = {8'd0, a_fold};
  assign b_scaled = {b_fold, 8'd0};

  logic [1:0]  quadrant_angle;
  logic        mirror_angle;
  logic [20:0] magnitude;
  logic        above_11;
  logic        above_22;
  logic        above_30;
  logic        above_33;
  logic        header_angle;

  always_ff @(posedge clk_advance) begin
    quadrant_angle <= quadrant_fold;
    mirror_angle   <= mirror_fold;
    magnitude      <= 21'(square_real) + 21'(square_imag);
    above_11       <= b_scaled >= a_wide * TAN_11;
    above_22       <= b_scaled >= a_wide * TAN_22;
    above_30       <= b_scaled >= a_wide * TAN_30;
    above_33       <= b_scaled >= a_wide * TAN_33;
    header_angle   <= header_fold;
  end

  // --------------------------------------------------------------------------
  // Ring and point
  // --------------------------------------------------------------------------

  logic [33:0] data_inner;
  logic [33:0] data_middle;
  logic [33:0] data_outer;
  logic [20:0] data_threshold_inner;
  logic [20:0] data_threshold_outer;
  logic [13:0] data_cma_radius;

  eq_constellation u_data_table (
    .modcod          (cfg_modcod),
    .inner           (data_inner),
    .middle          (data_middle),
    .outer           (data_outer),
    .threshold_inner (data_threshold_inner),
    .threshold_outer (data_threshold_outer),
    .cma_radius      (data_cma_radius)
  );

  // Header symbols are pi/2-BPSK, so they are sliced as QPSK
  localparam logic [33:0] QPSK_RING       = {2'd0, 8'd64, 8'd64, 8'd0, 8'd45};
  localparam logic [13:0] QPSK_CMA_RADIUS = 14'd4096;

  logic [33:0] ring;
  logic [13:0] cma_radius;
  logic        beyond_inner;
  logic        beyond_outer;

  assign beyond_inner = magnitude >= data_threshold_inner;
  assign beyond_outer = magnitude >= data_threshold_outer;
  assign cma_radius   = header_angle ? QPSK_CMA_RADIUS : data_cma_radius;

  always_comb begin
    if (header_angle) begin
      ring = QPSK_RING;
    end else if (beyond_outer) begin
      ring = data_outer;
    end else if (beyond_inner) begin
      ring = data_middle;
    end else begin
      ring = data_inner;
    end
  end

  logic [1:0] ring_kind;
  logic [7:0] ring_zero;
  logic [7:0] ring_cos;
  logic [7:0] ring_sin;
  logic [7:0] ring_diagonal;

  assign {ring_kind, ring_zero, ring_cos, ring_sin, ring_diagonal} = ring;

  logic [7:0] point_u;
  logic [7:0] point_v;

  always_comb begin
    point_u = ring_diagonal;
    point_v = ring_diagonal;
    if (ring_kind == RING_15_45 && !above_30) begin
      point_u = ring_cos;
      point_v = ring_sin;
    end else if (ring_kind == RING_0_22_45 && !above_33 && above_11) begin
      point_u = ring_cos;
      point_v = ring_sin;
    end else if (ring_kind == RING_0_22_45 && !above_33) begin
      point_u = ring_zero;
      point_v = 8'd0;
    end else if (ring_kind == RING_0_45 && !above_22) begin
      point_u = ring_zero;
      point_v = 8'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Unfold and CMA radius error
  // --------------------------------------------------------------------------

  logic signed [7:0] swap_u;
  logic signed [7:0] swap_v;
  logic signed [7:0] unfold_real;
  logic signed [7:0] unfold_imag;

  always_comb begin
    swap_u = mirror_angle ? point_v : point_u;
    swap_v = mirror_angle ? point_u : point_v;
    case (quadrant_angle)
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

  logic signed [21:0] radius_error;

  assign radius_error = $signed({8'd0, cma_radius}) - $signed({1'b0, magnitude});

  always_ff @(posedge clk_advance) begin
    decision_real <= unfold_real;
    decision_imag <= unfold_imag;
    if (radius_error > 22'sd8191) begin
      diff <= 14'sd8191;
    end else if (radius_error < -22'sd8191) begin
      diff <= -14'sd8191;
    end else begin
      diff <= radius_error[13:0];
    end
  end

endmodule
