// ----------------------------------------------------------------------------
// cr_write.sv  Input registers, NCO and write-side derotation
// ----------------------------------------------------------------------------
module cr_write (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [39:0]        in_data,
  input  logic [1:0]         in_kind,
  input  logic [1:0]         in_rot,
  input  logic [15:0]        in_index,
  input  logic               in_hdr_end,
  input  logic [15:0]        in_freq,
  input  logic               in_freq_valid,
  input  logic signed [23:0] freq,
  output logic               advance,
  output logic               start_valid,
  output logic [15:0]        start_freq,
  output logic               sym_valid,
  output logic [1:0]         sym_kind,
  output logic [1:0]         sym_rot,
  output logic [6:0]         sym_index,
  output logic               sym_hdr_end,
  output logic [11:0]        sym_addr,
  output logic signed [7:0]  sym_i_on,
  output logic signed [7:0]  sym_q_on,
  output logic               ring_write,
  output logic [11:0]        ring_addr,
  output logic [31:0]        ring_data
);

  localparam int STAGES = 4;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic        input_valid;
  logic [39:0] input_data;
  logic [1:0]  input_kind;
  logic [1:0]  input_rot;
  logic [6:0]  input_index;
  logic        input_hdr_end;
  logic [15:0] input_freq;
  logic        input_freq_valid;
  logic        index_header;

  // Header positions only; a larger index never marks a header symbol
  assign index_header = in_index < 16'd90;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid      <= 1'b0;
      input_kind       <= 2'd3;
      input_rot        <= 2'd0;
      input_index      <= 7'd0;
      input_hdr_end    <= 1'b0;
      input_freq_valid <= 1'b0;
    end else begin
      input_valid      <= in_valid;
      input_kind       <= (in_kind == 2'd0 && !index_header) ? 2'd3 : in_kind;
      input_rot        <= in_rot;
      input_index      <= in_index[6:0];
      input_hdr_end    <= in_hdr_end;
      input_freq_valid <= in_freq_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
    input_freq <= in_freq;
  end

  assign advance     = input_valid;
  assign start_valid = input_valid && input_freq_valid;
  assign start_freq  = input_freq;

  // --------------------------------------------------------------------------
  // Symbol clock
  // --------------------------------------------------------------------------
  logic clk_advance;

  // Symbol cycles only
  clock_gate u_advance_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (scan_en),
    .gclk    (clk_advance)
  );

  // --------------------------------------------------------------------------
  // NCO
  // --------------------------------------------------------------------------
  logic [23:0] nco_phase;
  logic [23:0] mid_phase;
  logic [23:0] on_round;
  logic [23:0] mid_round;

  assign mid_phase = nco_phase - 24'(freq >>> 1);
  assign on_round  = nco_phase + 24'h004000;
  assign mid_round = mid_phase + 24'h004000;

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= 24'd0;
    end else begin
      nco_phase <= nco_phase + 24'(freq);
    end
  end

  // --------------------------------------------------------------------------
  // Tag pipeline
  // --------------------------------------------------------------------------
  logic [STAGES:1] stage_valid;
  logic [1:0]      stage_kind    [STAGES:1];
  logic [1:0]      stage_rot     [STAGES:1];
  logic [6:0]      stage_index   [STAGES:1];
  logic            stage_hdr_end [STAGES:1];

  always_ff @(posedge clk_advance or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], 1'b1};
    end
  end

  always_ff @(posedge clk_advance) begin
    stage_kind[1]    <= input_kind;
    stage_rot[1]     <= input_rot;
    stage_index[1]   <= input_index;
    stage_hdr_end[1] <= input_hdr_end;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_kind[stage]    <= stage_kind[stage-1];
      stage_rot[stage]     <= stage_rot[stage-1];
      stage_index[stage]   <= stage_index[stage-1];
      stage_hdr_end[stage] <= stage_hdr_end[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Derotation
  // --------------------------------------------------------------------------
  logic [39:0]       data1;
  logic [39:0]       data2;
  logic [8:0]        on_index;
  logic [8:0]        mid_index;
  logic signed [8:0] on_cos_lookup;
  logic signed [8:0] on_sin_lookup;
  logic signed [8:0] mid_cos_lookup;
  logic signed [8:0] mid_sin_lookup;
  logic signed [8:0] on_cos;
  logic signed [8:0] on_sin;
  logic signed [8:0] mid_cos;
  logic signed [8:0] mid_sin;
  logic signed [7:0] i_mid;
  logic signed [7:0] q_mid;

  always_ff @(posedge clk_advance) begin
    data1     <= input_data;
    on_index  <= on_round[23:15];
    mid_index <= mid_round[23:15];
    data2     <= data1;
    on_cos    <= on_cos_lookup;
    on_sin    <= on_sin_lookup;
    mid_cos   <= mid_cos_lookup;
    mid_sin   <= mid_sin_lookup;
  end

  cr_sine u_on_sine (
    .phase  (on_index),
    .cosine (on_cos_lookup),
    .sine   (on_sin_lookup)
  );

  cr_sine u_mid_sine (
    .phase  (mid_index),
    .cosine (mid_cos_lookup),
    .sine   (mid_sin_lookup)
  );

  cr_rotator #(.WIDTH(10), .SHIFT(10)) u_mid_rotator (
    .clk      (clk_advance),
    .in_real  (data2[9:0]),
    .in_imag  (data2[19:10]),
    .cosine   (mid_cos),
    .sine     (mid_sin),
    .out_real (i_mid),
    .out_imag (q_mid)
  );

  cr_rotator #(.WIDTH(10), .SHIFT(10)) u_on_rotator (
    .clk      (clk_advance),
    .in_real  (data2[29:20]),
    .in_imag  (data2[39:30]),
    .cosine   (on_cos),
    .sine     (on_sin),
    .out_real (sym_i_on),
    .out_imag (sym_q_on)
  );

  // --------------------------------------------------------------------------
  // Ring write, one cycle after the last stage loads
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_addr   <= 12'd3071;
      ring_write <= 1'b0;
    end else begin
      ring_write <= advance && stage_valid[STAGES-1];
      if (advance && stage_valid[STAGES-1]) begin
        sym_addr <= (sym_addr == 12'd3071) ? 12'd0 : sym_addr + 12'd1;
      end
    end
  end

  assign ring_addr   = sym_addr;
  assign ring_data   = {sym_q_on, sym_i_on, q_mid, i_mid};
  assign sym_valid   = stage_valid[STAGES];
  assign sym_kind    = stage_kind[STAGES];
  assign sym_rot     = stage_rot[STAGES];
  assign sym_index   = stage_index[STAGES];
  assign sym_hdr_end = stage_hdr_end[STAGES];

endmodule
