// ----------------------------------------------------------------------------
// eq_constellation.sv  Slicer rings and CMA radius per MODCOD
// ----------------------------------------------------------------------------
module eq_constellation (
  input  logic [4:0]  modcod,
  output logic [33:0] inner,
  output logic [33:0] middle,
  output logic [33:0] outer,
  output logic [20:0] threshold_inner,
  output logic [20:0] threshold_outer,
  output logic [13:0] cma_radius
);

  // Ring word: {kind, radius on the axis, cos, sin, diagonal}, radius 64 for
  // a unit-power point. The kind lists the candidate angles in the octant.
  localparam logic [1:0] RING_45      = 2'd0;
  localparam logic [1:0] RING_15_45   = 2'd1;
  localparam logic [1:0] RING_0_22_45 = 2'd2;
  localparam logic [1:0] RING_0_45    = 2'd3;

  localparam logic [20:0] MAG2_NEVER = 21'h1F_FFFF;

  always_comb begin
    inner           = {RING_45, 8'd64, 8'd64, 8'd0, 8'd45};
    middle          = '0;
    outer           = '0;
    threshold_inner = MAG2_NEVER;
    threshold_outer = MAG2_NEVER;
    cma_radius      = 14'd4096;
    case (modcod)
      5'd12, 5'd13, 5'd14, 5'd15, 5'd16, 5'd17: begin
        inner           = {RING_0_45, 8'd64, 8'd64, 8'd0, 8'd45};
      end
      5'd18: begin
        inner           = {RING_45, 8'd23, 8'd23, 8'd0, 8'd16};
        middle          = {RING_15_45, 8'd73, 8'd70, 8'd19, 8'd51};
        threshold_inner = 21'd2293;
        cma_radius      = 14'd5129;
      end
      5'd19: begin
        inner           = {RING_45, 8'd25, 8'd25, 8'd0, 8'd18};
        middle          = {RING_15_45, 8'd72, 8'd70, 8'd19, 8'd51};
        threshold_inner = 21'd2393;
        cma_radius      = 14'd5065;
      end
      5'd20: begin
        inner           = {RING_45, 8'd26, 8'd26, 8'd0, 8'd19};
        middle          = {RING_15_45, 8'd72, 8'd70, 8'd19, 8'd51};
        threshold_inner = 21'd2432;
        cma_radius      = 14'd5039;
      end
      5'd21: begin
        inner           = {RING_45, 8'd27, 8'd27, 8'd0, 8'd19};
        middle          = {RING_15_45, 8'd72, 8'd70, 8'd19, 8'd51};
        threshold_inner = 21'd2452;
        cma_radius      = 14'd5026;
      end
      5'd22: begin
        inner           = {RING_45, 8'd28, 8'd28, 8'd0, 8'd20};
        middle          = {RING_15_45, 8'd72, 8'd70, 8'd19, 8'd51};
        threshold_inner = 21'd2495;
        cma_radius      = 14'd4996;
      end
      5'd23: begin
        inner           = {RING_45, 8'd28, 8'd28, 8'd0, 8'd20};
        middle          = {RING_15_45, 8'd72, 8'd70, 8'd19, 8'd51};
        threshold_inner = 21'd2508;
        cma_radius      = 14'd4987;
      end
      5'd24: begin
        inner           = {RING_45, 8'd16, 8'd16, 8'd0, 8'd11};
        middle          = {RING_15_45, 8'd44, 8'd43, 8'd11, 8'd31};
        outer           = {RING_0_22_45, 8'd82, 8'd75, 8'd31, 8'd58};
        threshold_inner = 21'd886;
        threshold_outer = 21'd3953;
        cma_radius      = 14'd5789;
      end
      5'd25: begin
        inner           = {RING_45, 8'd17, 8'd17, 8'd0, 8'd12};
        middle          = {RING_15_45, 8'd45, 8'd44, 8'd12, 8'd32};
        outer           = {RING_0_22_45, 8'd81, 8'd75, 8'd31, 8'd57};
        threshold_inner = 21'd960;
        threshold_outer = 21'd3997;
        cma_radius      = 14'd5678;
      end
      5'd26: begin
        inner           = {RING_45, 8'd17, 8'd17, 8'd0, 8'd12};
        middle          = {RING_15_45, 8'd46, 8'd44, 8'd12, 8'd33};
        outer           = {RING_0_22_45, 8'd81, 8'd75, 8'd31, 8'd57};
        threshold_inner = 21'd1005;
        threshold_outer = 21'd4019;
        cma_radius      = 14'd5618;
      end
      5'd27: begin
        inner           = {RING_45, 8'd19, 8'd19, 8'd0, 8'd13};
        middle          = {RING_15_45, 8'd47, 8'd45, 8'd12, 8'd33};
        outer           = {RING_0_22_45, 8'd80, 8'd74, 8'd31, 8'd57};
        threshold_inner = 21'd1077;
        threshold_outer = 21'd4055;
        cma_radius      = 14'd5521;
      end
      5'd28, 5'd29, 5'd30, 5'd31: begin
        inner           = {RING_45, 8'd19, 8'd19, 8'd0, 8'd13};
        middle          = {RING_15_45, 8'd47, 8'd46, 8'd12, 8'd33};
        outer           = {RING_0_22_45, 8'd80, 8'd74, 8'd31, 8'd57};
        threshold_inner = 21'd1084;
        threshold_outer = 21'd4058;
        cma_radius      = 14'd5512;
      end
      default: ;
    endcase
  end

endmodule
