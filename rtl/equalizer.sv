// ----------------------------------------------------------------------------
// equalizer.sv  T/2-spaced adaptive complex equalizer
// ----------------------------------------------------------------------------
module equalizer #(
  parameter int TAPS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_kind,
  input  logic [1:0]  in_rot,
  input  logic        in_first,
  input  logic [4:0]  cfg_modcod,
  input  logic [3:0]  cfg_mu_cma,
  input  logic [3:0]  cfg_mu_lms,
  input  logic [15:0] cfg_cma_len,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_first,
  output logic        status_dd
);

  // --------------------------------------------------------------------------
  // Sizes and latencies
  // --------------------------------------------------------------------------

  localparam int CENTRE       = 2 * (TAPS / 4);
  localparam int TAG_DELAY    = CENTRE / 2;
  localparam int GROUPS       = (TAPS + 3) / 4;
  localparam int REGRESSOR    = 16;
  localparam int LINE_LENGTH  = TAPS + REGRESSOR;
  localparam int STAGES       = 10;
  localparam int TAG_LENGTH   = TAG_DELAY + STAGES;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA   = 2'd1;
  localparam logic [1:0] KIND_PILOT  = 2'd2;
  localparam logic [1:0] KIND_NONE   = 2'd3;

  localparam logic [1:0] CLASS_NONE   = 2'd0;
  localparam logic [1:0] CLASS_DATA   = 2'd1;
  localparam logic [1:0] CLASS_HEADER = 2'd2;
  localparam logic [1:0] CLASS_KNOWN  = 2'd3;

  // SOF 18D2E82 with its first symbol in bit 0
  localparam logic [31:0] SOF_BITS       = 32'h0105_D2C6;
  localparam logic signed [7:0] REF      = 8'sd45;

  typedef struct packed {
    logic [1:0] kind_class;
    logic       ref_negative_real;
    logic       ref_negative_imag;
    logic [1:0] rot;
    logic       first;
    logic       dd;
  } tag_t;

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
  // Input tagging
  // --------------------------------------------------------------------------

  logic [6:0]  header_count;
  logic [15:0] symbol_count;
  tag_t        tag_in;
  logic        sof_bit;

  assign sof_bit = SOF_BITS[header_count[4:0]];

  always_comb begin
    tag_in                   = '0;
    tag_in.rot               = in_rot;
    tag_in.first             = in_first;
    tag_in.dd                = symbol_count >= cfg_cma_len;
    case (in_kind)
      KIND_PILOT: begin
        tag_in.kind_class        = CLASS_KNOWN;
        tag_in.ref_negative_real = in_rot == 2'd1 || in_rot == 2'd2;
        tag_in.ref_negative_imag = in_rot == 2'd2 || in_rot == 2'd3;
      end
      KIND_HEADER: begin
        if (header_count < 7'd26) begin
          tag_in.kind_class        = CLASS_KNOWN;
          tag_in.ref_negative_real = sof_bit ^ header_count[0];
          tag_in.ref_negative_imag = sof_bit;
        end else begin
          tag_in.kind_class = CLASS_HEADER;
        end
      end
      KIND_DATA: begin
        tag_in.kind_class = CLASS_DATA;
      end
      default: begin
        tag_in.kind_class = CLASS_NONE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= '0;
      symbol_count <= '0;
    end else if (in_valid) begin
      if (in_kind != KIND_HEADER) begin
        header_count <= '0;
      end else if (header_count != 7'd127) begin
        header_count <= header_count + 7'd1;
      end
      if (in_kind != KIND_NONE && symbol_count != 16'hFFFF) begin
        symbol_count <= symbol_count + 16'd1;
      end
    end
  end

  // tag of the symbol held in stage k is tags[TAG_DELAY + k]
  tag_t tags [TAG_LENGTH + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k <= TAG_LENGTH; k++) begin
        tags[k] <= '0;
      end
    end else if (in_valid) begin
      tags[0] <= tag_in;
      for (int k = 1; k <= TAG_LENGTH; k++) begin
        tags[k] <= tags[k - 1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Delay line, newest T/2 sample first
  // --------------------------------------------------------------------------

  logic [15:0] line [LINE_LENGTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LINE_LENGTH; k++) begin
        line[k] <= '0;
      end
    end else if (in_valid) begin
      line[0] <= in_data[31:16];
      line[1] <= in_data[15:0];
      for (int k = 2; k < LINE_LENGTH; k++) begin
        line[k] <= line[k - 2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Taps (stage 1 products, stage 9 gradient, stage 10 update)
  // --------------------------------------------------------------------------

  logic signed [9:0]  error_real;
  logic signed [9:0]  error_imag;
  logic [3:0]         mu_error;
  logic [3:0]         mu_gradient;
  logic               update;

  assign update = in_valid && tags[TAG_DELAY + 9].kind_class != CLASS_NONE;

  logic signed [19:0] product_ii [TAPS];
  logic signed [19:0] product_qq [TAPS];
  logic signed [19:0] product_iq [TAPS];
  logic signed [19:0] product_qi [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    eq_tap #(
      .RESET_REAL ((k == CENTRE) ? 24'sh10_0000 : 24'sh0)
    ) u_tap (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .advance    (in_valid),
      .update     (update),
      .sample     (line[k]),
      .regressor  (line[k + REGRESSOR]),
      .error_real (error_real),
      .error_imag (error_imag),
      .mu         (mu_gradient),
      .product_ii (product_ii[k]),
      .product_qq (product_qq[k]),
      .product_iq (product_iq[k]),
      .product_qi (product_qi[k])
    );
  end

  // --------------------------------------------------------------------------
  // FIR sum (stages 2 and 3)
  // --------------------------------------------------------------------------

  logic signed [22:0] group_real_next [GROUPS];
  logic signed [22:0] group_imag_next [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_real_next[g] = '0;
      group_imag_next[g] = '0;
      for (int k = 4 * g; k < 4 * g + 4; k++) begin
        if (k < TAPS) begin
          group_real_next[g] = group_real_next[g] + 23'(product_ii[k]) - 23'(product_qq[k]);
          group_imag_next[g] = group_imag_next[g] + 23'(product_iq[k]) + 23'(product_qi[k]);
        end
      end
    end
  end

  logic signed [22:0] group_real [GROUPS];
  logic signed [22:0] group_imag [GROUPS];

  always_ff @(posedge clk_valid) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_real[g] <= group_real_next[g];
      group_imag[g] <= group_imag_next[g];
    end
  end

  logic signed [24:0] sum_real;
  logic signed [24:0] sum_imag;

  always_comb begin
    sum_real = '0;
    sum_imag = '0;
    for (int g = 0; g < GROUPS; g++) begin
      sum_real = sum_real + 25'(group_real[g]);
      sum_imag = sum_imag + 25'(group_imag[g]);
    end
  end

  function automatic logic signed [10:0] clamp_y(input logic signed [24:0] value);
    if (value > 25'sd1023) begin
      return 11'sd1023;
    end
    if (value < -25'sd1023) begin
      return -11'sd1023;
    end
    return value[10:0];
  endfunction

  logic signed [10:0] y_fir_real;
  logic signed [10:0] y_fir_imag;

  always_ff @(posedge clk_valid) begin
    y_fir_real <= clamp_y(sum_real >>> 8);
    y_fir_imag <= clamp_y(sum_imag >>> 8);
  end

  // --------------------------------------------------------------------------
  // Phase measurement and output rotator (stage 4)
  // --------------------------------------------------------------------------

  tag_t               tag_rotate;
  logic signed [9:0]  rotator_real;
  logic signed [9:0]  rotator_imag;

  assign tag_rotate = tags[TAG_DELAY + 3];

  eq_phase u_phase (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (in_valid),
    .measure           (tag_rotate.kind_class == CLASS_KNOWN),
    .dd                (tags[TAG_DELAY + 6].dd),
    .cfg_modcod        (cfg_modcod),
    .ref_negative_real (tag_rotate.ref_negative_real),
    .ref_negative_imag (tag_rotate.ref_negative_imag),
    .y_real            (y_fir_real),
    .y_imag            (y_fir_imag),
    .rotator_real      (rotator_real),
    .rotator_imag      (rotator_imag)
  );

  // Rotator picked a stage early
  logic signed [9:0]  rotate_real;
  logic signed [9:0]  rotate_imag;
  logic signed [20:0] rotated_real;
  logic signed [20:0] rotated_imag;

  always_ff @(posedge clk_valid) begin
    rotate_real <= tags[TAG_DELAY + 2].dd ? rotator_real : 10'sd256;
    rotate_imag <= tags[TAG_DELAY + 2].dd ? rotator_imag : 10'sd0;
  end

  assign rotated_real = y_fir_real * rotate_real - y_fir_imag * rotate_imag;
  assign rotated_imag = y_fir_real * rotate_imag + y_fir_imag * rotate_real;

  logic signed [10:0] z_real;
  logic signed [10:0] z_imag;
  logic signed [10:0] y_rotate_real;
  logic signed [10:0] y_rotate_imag;

  always_ff @(posedge clk_valid) begin
    z_real        <= clamp_y(25'(rotated_real >>> 8));
    z_imag        <= clamp_y(25'(rotated_imag >>> 8));
    y_rotate_real <= y_fir_real;
    y_rotate_imag <= y_fir_imag;
  end

  // --------------------------------------------------------------------------
  // Output, descrambled by j^-rot (stage 5)
  // --------------------------------------------------------------------------

  tag_t tag_output;

  assign tag_output = tags[TAG_DELAY + 4];

  function automatic logic [7:0] clamp_out(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'sd127;
    end
    if (value < -11'sd127) begin
      return -8'sd127;
    end
    return value[7:0];
  endfunction

  logic signed [10:0] descrambled_real;
  logic signed [10:0] descrambled_imag;

  always_comb begin
    case (tag_output.rot)
      2'd1: begin
        descrambled_real = z_imag;
        descrambled_imag = -z_real;
      end
      2'd2: begin
        descrambled_real = -z_real;
        descrambled_imag = -z_imag;
      end
      2'd3: begin
        descrambled_real = -z_imag;
        descrambled_imag = z_real;
      end
      default: begin
        descrambled_real = z_real;
        descrambled_imag = z_imag;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= in_valid && tag_output.kind_class == CLASS_DATA;
      if (in_valid) begin
        out_first <= tag_output.first;
        out_data  <= {clamp_out(descrambled_imag), clamp_out(descrambled_real)};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slicer (stages 5 to 7)
  // --------------------------------------------------------------------------

  logic signed [7:0]  decision_real;
  logic signed [7:0]  decision_imag;
  logic signed [13:0] diff;

  eq_slicer u_slicer (
    .clk           (clk),
    .scan_en       (scan_en),
    .advance       (in_valid),
    .z_real        (z_real),
    .z_imag        (z_imag),
    .header        (tag_output.kind_class == CLASS_HEADER),
    .cfg_modcod    (cfg_modcod),
    .decision_real (decision_real),
    .decision_imag (decision_imag),
    .diff          (diff)
  );

  logic signed [10:0] y_output_real;
  logic signed [10:0] y_output_imag;
  logic signed [10:0] y_angle_real;
  logic signed [10:0] y_angle_imag;
  logic signed [10:0] y_slice_real;
  logic signed [10:0] y_slice_imag;

  always_ff @(posedge clk_valid) begin
    y_output_real <= y_rotate_real;
    y_output_imag <= y_rotate_imag;
    y_angle_real  <= y_output_real;
    y_angle_imag  <= y_output_imag;
    y_slice_real  <= y_angle_real;
    y_slice_imag  <= y_angle_imag;
  end

  // --------------------------------------------------------------------------
  // Error (stage 8)
  // --------------------------------------------------------------------------

  tag_t tag_error;

  assign tag_error = tags[TAG_DELAY + 7];

  logic               directed;
  logic signed [7:0]  target_real;
  logic signed [7:0]  target_imag;
  logic signed [9:0]  back_real_unit;
  logic signed [9:0]  back_imag_unit;

  assign directed = tag_error.kind_class == CLASS_KNOWN || tag_error.dd;

  always_ff @(posedge clk_valid) begin
    back_real_unit <= tags[TAG_DELAY + 6].dd ? rotator_real : 10'sd256;
    back_imag_unit <= tags[TAG_DELAY + 6].dd ? rotator_imag : 10'sd0;
  end

  always_comb begin
    if (tag_error.kind_class == CLASS_KNOWN) begin
      target_real = tag_error.ref_negative_real ? -REF : REF;
      target_imag = tag_error.ref_negative_imag ? -REF : REF;
    end else begin
      target_real = decision_real;
      target_imag = decision_imag;
    end
  end

  // target times the conjugate rotator takes the decision back to the FIR output
  logic signed [18:0] back_real;
  logic signed [18:0] back_imag;
  logic signed [19:0] directed_real;
  logic signed [19:0] directed_imag;

  assign back_real     = target_real * back_real_unit + target_imag * back_imag_unit;
  assign back_imag     = target_imag * back_real_unit - target_real * back_imag_unit;
  assign directed_real = 20'(back_real >>> 8) - 20'(y_slice_real);
  assign directed_imag = 20'(back_imag >>> 8) - 20'(y_slice_imag);

  logic signed [24:0] blind_real;
  logic signed [24:0] blind_imag;

  assign blind_real = y_slice_real * diff;
  assign blind_imag = y_slice_imag * diff;

  function automatic logic signed [9:0] clamp_error(input logic signed [19:0] value);
    if (value > 20'sd511) begin
      return 10'sd511;
    end
    if (value < -20'sd511) begin
      return -10'sd511;
    end
    return value[9:0];
  endfunction

  always_ff @(posedge clk_valid) begin
    if (directed) begin
      error_real <= clamp_error(directed_real);
      error_imag <= clamp_error(directed_imag);
      mu_error   <= cfg_mu_lms;
    end else begin
      error_real <= clamp_error(20'(blind_real >>> 12));
      error_imag <= clamp_error(20'(blind_imag >>> 12));
      mu_error   <= cfg_mu_cma;
    end
    mu_gradient <= mu_error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_dd <= 1'b0;
    end else if (in_valid && tag_error.dd) begin
      status_dd <= 1'b1;
    end
  end

endmodule
