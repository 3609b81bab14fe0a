// ----------------------------------------------------------------------------
// cr_reader.sv  Segment reader with interpolated phase derotation
// ----------------------------------------------------------------------------
module cr_reader (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               record_empty,
  input  logic [11:0]        record_start,
  input  logic [10:0]        record_length,
  input  logic               record_header,
  input  logic [23:0]        record_phase,
  input  logic signed [17:0] record_slope,
  output logic               record_pop,
  input  logic [35:0]        seed_low,
  input  logic [35:0]        seed_high,
  input  logic               ring_write,
  input  logic [2:0]         ring_write_macro,
  output logic               read_issue,
  output logic [11:0]        read_addr,
  input  logic [31:0]        read_data [6],
  output logic               out_valid,
  output logic [31:0]        out_data,
  output logic [1:0]         out_kind,
  output logic [1:0]         out_rot,
  output logic               out_first
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA   = 2'd1;
  localparam logic [1:0] KIND_PILOT  = 2'd2;

  // --------------------------------------------------------------------------
  // Segment state
  // --------------------------------------------------------------------------
  logic               active;
  logic [10:0]        remain;
  logic [10:0]        position;
  logic               segment_header;
  logic [23:0]        phase;
  logic signed [17:0] slope;
  logic [35:0]        gold_low;
  logic [35:0]        gold_high;
  logic               conflict;
  logic               last;
  logic               load;
  logic [1:0]         issue_kind;
  logic [1:0]         issue_rot;
  logic               issue_first;
  logic [23:0]        phase_round;

  // Writer has priority on a shared macro
  assign conflict   = ring_write && ring_write_macro == read_addr[11:9];
  assign read_issue = active && !conflict;
  assign last       = read_issue && remain == 11'd1;
  assign load       = (!active || last) && !record_empty;
  assign record_pop = load;

  always_comb begin
    if (segment_header && position < 11'd90) begin
      issue_kind = KIND_HEADER;
    end else if (!segment_header && position < 11'd36) begin
      issue_kind = KIND_PILOT;
    end else begin
      issue_kind = KIND_DATA;
    end
  end

  assign issue_rot   = (issue_kind == KIND_HEADER) ? 2'd0 : {gold_high[0], gold_low[0]};
  assign issue_first = segment_header && position == 11'd90;
  assign phase_round = phase + 24'h004000;

  // z(i+36) from z(i) .. z(i+35), for both bits of R
  function automatic logic gold_next(input logic [35:0] window);
    return window[0] ^ window[5] ^ window[10] ^ window[12] ^ window[14] ^ window[17] ^ window[23] ^ window[28];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      remain <= 11'd0;
    end else if (load) begin
      active <= 1'b1;
      remain <= record_length;
    end else if (last) begin
      active <= 1'b0;
      remain <= 11'd0;
    end else if (read_issue) begin
      remain <= remain - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      read_addr      <= record_start;
      position       <= 11'd0;
      segment_header <= record_header;
      phase          <= record_phase;
      slope          <= record_slope;
    end else if (read_issue) begin
      read_addr <= (read_addr == 12'd3071) ? 12'd0 : read_addr + 12'd1;
      position  <= position + 11'd1;
      phase     <= phase + 24'(slope);
    end
  end

  // Gold windows are reset so that a pilot segment ahead of any header is defined
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gold_low  <= '0;
      gold_high <= '0;
    end else if (load && record_header) begin
      gold_low  <= seed_low;
      gold_high <= seed_high;
    end else if (read_issue && issue_kind != KIND_HEADER) begin
      gold_low  <= {gold_next(gold_low), gold_low[35:1]};
      gold_high <= {gold_next(gold_high), gold_high[35:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Read latency: macro, then its output register
  // --------------------------------------------------------------------------
  logic [5:1] stage_valid;
  logic [2:0] stage_macro [2:1];
  logic [1:0] stage_kind  [5:1];
  logic [1:0] stage_rot   [5:1];
  logic       stage_first [5:1];
  logic [8:0] stage_phase [2:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_macro[1] <= read_addr[11:9];
    stage_kind[1]  <= issue_kind;
    stage_rot[1]   <= issue_rot;
    stage_first[1] <= issue_first;
    stage_phase[1] <= phase_round[23:15];
    stage_macro[2] <= stage_macro[1];
    stage_phase[2] <= stage_phase[1];
    for (int stage = 2; stage <= 5; stage++) begin
      stage_kind[stage]  <= stage_kind[stage-1];
      stage_rot[stage]   <= stage_rot[stage-1];
      stage_first[stage] <= stage_first[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Derotation
  // --------------------------------------------------------------------------
  logic [31:0]       word;
  logic [31:0]       word_select;
  logic signed [8:0] cos_lookup;
  logic signed [8:0] sin_lookup;
  logic signed [8:0] cosine;
  logic signed [8:0] sine;
  logic signed [7:0] i_mid;
  logic signed [7:0] q_mid;
  logic signed [7:0] i_on;
  logic signed [7:0] q_on;

  cr_sine u_sine (
    .phase  (stage_phase[2]),
    .cosine (cos_lookup),
    .sine   (sin_lookup)
  );

  always_comb begin
    word_select = '0;
    for (int macro = 0; macro < 6; macro++) begin
      if (stage_macro[2] == 3'(macro)) begin
        word_select = read_data[macro];
      end
    end
  end

  always_ff @(posedge clk) begin
    word   <= word_select;
    cosine <= cos_lookup;
    sine   <= sin_lookup;
  end

  cr_rotator #(.WIDTH(8), .SHIFT(8)) u_mid_rotator (
    .clk      (clk),
    .in_real  (word[7:0]),
    .in_imag  (word[15:8]),
    .cosine   (cosine),
    .sine     (sine),
    .out_real (i_mid),
    .out_imag (q_mid)
  );

  cr_rotator #(.WIDTH(8), .SHIFT(8)) u_on_rotator (
    .clk      (clk),
    .in_real  (word[23:16]),
    .in_imag  (word[31:24]),
    .cosine   (cosine),
    .sine     (sine),
    .out_real (i_on),
    .out_imag (q_on)
  );

  assign out_valid = stage_valid[5];
  assign out_data  = {q_on, i_on, q_mid, i_mid};
  assign out_kind  = stage_kind[5];
  assign out_rot   = stage_rot[5];
  assign out_first = stage_first[5];

endmodule
