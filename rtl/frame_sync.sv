// ----------------------------------------------------------------------------
// frame_sync.sv  PL header detection, flywheel lock, coarse frequency
// ----------------------------------------------------------------------------
module frame_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic [4:0]  cfg_modcod,
  input  logic        cfg_short,
  input  logic [15:0] cfg_threshold,
  output logic        out_valid,
  output logic [39:0] out_data,
  output logic        out_hdr_end,
  output logic [15:0] out_freq,
  output logic        out_freq_valid,
  output logic        status_lock,
  output logic [15:0] status_frames
);

  localparam int DECISION_DELAY = 9;
  localparam int OUT_DELAY      = 24;
  localparam int PRIME_COUNT    = 100;
  localparam int MISS_LIMIT     = 3;

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    VERIFY = 2'd1,
    LOCK   = 2'd2
  } sync_state_t;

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
  // Configuration
  // --------------------------------------------------------------------------
  logic [89:0] pattern;
  logic [15:0] frame_length;

  plheader_pattern u_pattern (
    .modcod      (cfg_modcod),
    .short_frame (cfg_short),
    .bits        (pattern)
  );

  fs_frame_length u_length (
    .modcod      (cfg_modcod),
    .short_frame (cfg_short),
    .length      (frame_length)
  );

  // --------------------------------------------------------------------------
  // Correlator on the on-time samples
  // --------------------------------------------------------------------------
  logic signed [14:0] corr_re;
  logic signed [14:0] corr_im;

  fs_correlator u_correlator (
    .clk      (clk),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_re    ($signed(in_data[29:22])),
    .in_im    ($signed(in_data[39:32])),
    .pattern  (pattern),
    .corr_re  (corr_re),
    .corr_im  (corr_im)
  );

  // --------------------------------------------------------------------------
  // Power of the correlation and its neighbours
  // --------------------------------------------------------------------------
  logic signed [11:0] short_re;
  logic signed [11:0] short_im;
  logic signed [21:0] product_re;
  logic signed [21:0] product_im;
  logic        [21:0] square_re;
  logic        [21:0] square_im;
  logic        [21:0] power_next;
  logic        [21:0] power_now;
  logic        [21:0] power_last;
  logic signed [14:0] held_re [3];
  logic signed [14:0] held_im [3];

  assign short_re = corr_re[14:3];
  assign short_im = corr_im[14:3];

  assign product_re = short_re * short_re;
  assign product_im = short_im * short_im;

  always_ff @(posedge clk_valid) begin
    square_re  <= product_re;
    square_im  <= product_im;
    power_next <= square_re + square_im;
    power_now  <= power_next;
    power_last <= power_now;
    held_re[0] <= corr_re;
    held_im[0] <= corr_im;
    held_re[1] <= held_re[0];
    held_im[1] <= held_im[0];
    held_re[2] <= held_re[1];
    held_im[2] <= held_im[1];
  end

  // --------------------------------------------------------------------------
  // Start-up count
  // --------------------------------------------------------------------------
  logic [6:0] filled;
  logic       primed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (in_valid && filled != 7'(PRIME_COUNT)) begin
      filled <= filled + 7'd1;
    end
  end

  assign primed = (filled == 7'(PRIME_COUNT));

  // --------------------------------------------------------------------------
  // Header decision and flywheel
  // --------------------------------------------------------------------------
  sync_state_t state;
  sync_state_t state_next;
  logic [1:0]  misses;
  logic [1:0]  misses_next;
  logic [15:0] position;
  logic        above;
  logic        peak;
  logic        predicted;
  logic        emit;
  logic        hit;
  logic        decide;

  assign above     = power_now >= {2'b00, cfg_threshold, 4'b0000};
  assign peak      = above && (power_now >= power_last) && (power_now > power_next);
  assign predicted = position >= frame_length;
  assign decide    = in_valid && primed;

  always_comb begin
    state_next  = state;
    misses_next = misses;
    emit        = 1'b0;
    hit         = 1'b0;
    case (state)
      SEARCH: begin
        if (peak) begin
          emit        = 1'b1;
          hit         = 1'b1;
          state_next  = VERIFY;
          misses_next = '0;
        end
      end
      VERIFY: begin
        if (predicted) begin
          if (above) begin
            emit        = 1'b1;
            hit         = 1'b1;
            state_next  = LOCK;
            misses_next = '0;
          end else if (misses == 2'(MISS_LIMIT - 1)) begin
            state_next = SEARCH;
          end else begin
            emit        = 1'b1;
            misses_next = misses + 2'd1;
          end
        end
      end
      LOCK: begin
        if (predicted) begin
          if (above) begin
            emit        = 1'b1;
            hit         = 1'b1;
            misses_next = '0;
          end else if (misses == 2'(MISS_LIMIT - 1)) begin
            state_next = SEARCH;
          end else begin
            emit        = 1'b1;
            misses_next = misses + 2'd1;
          end
        end
      end
      default: begin
        state_next = SEARCH;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= SEARCH;
      misses        <= '0;
      position      <= '0;
      status_frames <= '0;
    end else if (decide) begin
      state  <= state_next;
      misses <= misses_next;
      if (emit) begin
        position <= 16'd1;
      end else if (position != 16'hFFFF) begin
        position <= position + 16'd1;
      end
      if (hit) begin
        status_frames <= status_frames + 16'd1;
      end
    end
  end

  assign status_lock = (state == LOCK);

  // --------------------------------------------------------------------------
  // Frequency from the correlation angle
  // --------------------------------------------------------------------------
  logic signed [15:0] angle;

  fs_cordic u_cordic (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (decide && hit),
    .in_re  (held_re[2]),
    .in_im  (held_im[2]),
    .angle  (angle)
  );

  // --------------------------------------------------------------------------
  // Symbol delay and header tags
  // --------------------------------------------------------------------------
  // The angle is ready OUT_DELAY - DECISION_DELAY symbols after a hit,
  // because the CORDIC needs 15 cycles and a symbol takes at least one.
  logic [39:0] delay_line [OUT_DELAY];
  logic [OUT_DELAY:DECISION_DELAY] hdr_tag;
  logic [OUT_DELAY:DECISION_DELAY] freq_tag;
  logic        out_enable;

  always_ff @(posedge clk_valid) begin
    delay_line[0] <= in_data;
    for (int k = 1; k < OUT_DELAY; k++) begin
      delay_line[k] <= delay_line[k - 1];
    end
    out_data <= delay_line[OUT_DELAY - 1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_tag  <= '0;
      freq_tag <= '0;
    end else if (in_valid) begin
      hdr_tag  <= {hdr_tag[OUT_DELAY-1:DECISION_DELAY], primed & emit};
      freq_tag <= {freq_tag[OUT_DELAY-1:DECISION_DELAY], primed & hit};
    end
  end

  assign out_enable = in_valid && (filled >= 7'(OUT_DELAY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_freq  <= '0;
    end else begin
      out_valid <= out_enable;
      if (in_valid && freq_tag[OUT_DELAY-1]) begin
        out_freq <= angle;
      end
    end
  end

  assign out_hdr_end    = out_valid & hdr_tag[OUT_DELAY];
  assign out_freq_valid = out_valid & freq_tag[OUT_DELAY];

endmodule
