// ----------------------------------------------------------------------------
// cr_estimator.sv  Reference phases, frequency loop and segment records
// ----------------------------------------------------------------------------
module cr_estimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic               start_valid,
  input  logic [15:0]        start_freq,
  input  logic               sym_valid,
  input  logic [1:0]         sym_kind,
  input  logic [1:0]         sym_rot,
  input  logic [6:0]         sym_index,
  input  logic               sym_hdr_end,
  input  logic [11:0]        sym_addr,
  input  logic signed [7:0]  sym_i_on,
  input  logic signed [7:0]  sym_q_on,
  input  logic [89:0]        header_bits,
  input  logic [4:0]         cfg_modcod,
  input  logic               cfg_short,
  input  logic [3:0]         cfg_kf,
  input  logic [3:0]         cfg_kp,
  output logic signed [23:0] freq,
  output logic               freq_lock,
  output logic               record_slot,
  output logic               record_push,
  output logic [11:0]        record_start,
  output logic [10:0]        record_length,
  output logic               record_header,
  output logic [23:0]        record_phase,
  output logic signed [17:0] record_slope,
  output logic [35:0]        seed_low,
  output logic [35:0]        seed_high
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA   = 2'd1;
  localparam logic [1:0] KIND_PILOT  = 2'd2;

  localparam logic [1:0] MODE_IDLE   = 2'd0;
  localparam logic [1:0] MODE_COARSE = 2'd1;
  localparam logic [1:0] MODE_FINE   = 2'd2;

  localparam logic [5:0] STEP_ANGLE1   = 6'd16;
  localparam logic [5:0] STEP_THETA    = 6'd31;
  localparam logic [5:0] STEP_PHASE    = 6'd32;
  localparam logic [5:0] STEP_DELTA    = 6'd33;
  localparam logic [5:0] STEP_DIVIDE   = 6'd34;
  localparam logic [5:0] STEP_QUOTIENT = 6'd59;
  localparam logic [5:0] STEP_PRODUCT  = 6'd60;
  localparam logic [5:0] STEP_LAST     = 6'd61;

  localparam logic [10:0] LENGTH_MIN   = 11'd126;
  localparam logic [10:0] LENGTH_LIMIT = 11'd1600;

  // Top five bits of an estimate error inside +-6,144
  localparam logic signed [4:0] ERROR_HIGH = 5'sd2;
  localparam logic signed [4:0] ERROR_LOW  = -5'sd3;

  logic consume;
  assign consume = advance && sym_valid;

  // --------------------------------------------------------------------------
  // Known-symbol removal
  // --------------------------------------------------------------------------
  logic              is_header;
  logic              is_pilot;
  logic              known;
  logic [6:0]        header_count;
  logic [5:0]        pilot_count;
  logic              header_complete;
  logic              detected;
  logic              confirmed;
  logic              reacquire;
  logic              block_first;
  logic              block_second;
  logic              block_last;
  logic [1:0]        turns;
  logic signed [8:0] value_x;
  logic signed [8:0] value_y;
  logic [127:0]      header_table;

  assign header_table    = {38'd0, header_bits};
  assign is_header       = sym_kind == KIND_HEADER;
  assign is_pilot        = sym_kind == KIND_PILOT;
  assign known           = is_header || is_pilot;
  assign header_complete = is_header && sym_index == 7'd89 && header_count == 7'd89;
  assign reacquire       = sym_hdr_end && !header_complete;
  // A header end that came with an estimate is one that the frame
  // synchronizer detected; a flywheel header end has none.
  assign detected        = sym_hdr_end && header_complete && estimate_new;
  assign confirmed       = consume && detected;

  always_comb begin
    if (is_pilot) begin
      turns        = sym_rot;
      block_first  = pilot_count == 6'd0;
      block_second = pilot_count >= 6'd18;
      block_last   = pilot_count == 6'd35;
    end else begin
      turns        = {header_table[sym_index], sym_index[0]};
      block_first  = sym_index == 7'd0;
      block_second = sym_index >= 7'd45;
      block_last   = sym_index == 7'd89;
    end
  end

  // Multiply by j^-turns
  always_comb begin
    case (turns)
      2'd0: begin
        value_x = 9'(sym_i_on);
        value_y = 9'(sym_q_on);
      end
      2'd1: begin
        value_x = 9'(sym_q_on);
        value_y = -9'(sym_i_on);
      end
      2'd2: begin
        value_x = -9'(sym_i_on);
        value_y = -9'(sym_q_on);
      end
      default: begin
        value_x = -9'(sym_q_on);
        value_y = 9'(sym_i_on);
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Half-block sums
  // --------------------------------------------------------------------------
  logic signed [14:0] first_x;
  logic signed [14:0] first_y;
  logic signed [14:0] second_x;
  logic signed [14:0] second_y;
  logic               clk_sum;

  // Known symbols only
  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (consume && known),
    .test_en (scan_en),
    .gclk    (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    if (block_first) begin
      first_x  <= 15'(value_x);
      first_y  <= 15'(value_y);
      second_x <= 15'd0;
      second_y <= 15'd0;
    end else if (block_second) begin
      second_x <= second_x + 15'(value_x);
      second_y <= second_y + 15'(value_y);
    end else begin
      first_x <= first_x + 15'(value_x);
      first_y <= first_y + 15'(value_y);
    end
  end

  // --------------------------------------------------------------------------
  // Block counters and Gold capture
  // --------------------------------------------------------------------------
  logic [5:0]  gold_count;
  logic [35:0] capture_low;
  logic [35:0] capture_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= 7'd0;
      pilot_count  <= 6'd0;
      gold_count   <= 6'd0;
      capture_low  <= '0;
      capture_high <= '0;
    end else if (consume) begin
      if (is_header) begin
        header_count <= (sym_index == 7'd0) ? 7'd1 : (header_count == 7'd127) ? 7'd127 : header_count + 7'd1;
      end else begin
        header_count <= 7'd0;
      end
      if (is_pilot) begin
        pilot_count <= (pilot_count == 6'd35) ? 6'd0 : pilot_count + 6'd1;
      end else begin
        pilot_count <= 6'd0;
      end
      if (sym_hdr_end || is_header) begin
        gold_count <= 6'd0;
      end else if ((sym_kind == KIND_DATA || is_pilot) && gold_count < 6'd36) begin
        gold_count   <= gold_count + 6'd1;
        capture_low  <= {sym_rot[0], capture_low[35:1]};
        capture_high <= {sym_rot[1], capture_high[35:1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // References and sequencer
  // --------------------------------------------------------------------------
  // a: last reference with its phase done, b: reference in work
  logic        a_exists;
  logic [11:0] a_start;
  logic        a_header;
  logic [15:0] a_phase;
  logic        a_valid;
  logic [11:0] b_start;
  logic        b_header;
  logic        b_valid;
  logic        b_detected;
  logic [10:0] b_length;
  logic [10:0] segment_count;
  logic [5:0]  step;
  logic [1:0]  mode;
  logic [17:0] coarse_count;
  logic [17:0] coarse_next;
  logic [3:0]  gear;
  logic [3:0]  header_gear;
  logic        length_ok;
  logic        finish;
  logic        abort;
  logic        interpolate;
  logic        coarse_pilot;
  logic        coarse_header;
  logic        fine_update;
  logic        header_lag;
  logic        config_change;
  logic        config_pending;
  logic        start;
  logic        estimate_new;
  logic        estimate_far;
  logic        restart;
  logic        drift_far;
  logic [4:0]  frame_modcod;
  logic        frame_short;
  logic [3:0]  drift_shift;
  logic [15:0] estimate_error;

  logic [15:0]        angle;
  logic [15:0]        angle1;
  logic signed [15:0] theta;
  logic [15:0]        b_phase;
  logic signed [15:0] delta;
  logic [10:0]        distance;
  logic [23:0]        quotient;
  logic signed [17:0] slope;
  logic signed [24:0] product;
  logic signed [23:0] coarse_increment;
  logic signed [23:0] fine_increment;
  logic signed [19:0] theta_pilot;
  logic signed [19:0] theta_header;
  logic [15:0]        delta_magnitude;
  logic signed [24:0] quotient_signed;
  logic signed [15:0] drift;
  logic signed [16:0] drift_error;
  logic signed [15:0] drift_step;
  logic               frame_end;
  logic signed [12:0] pilot_lag;
  logic signed [12:0] pilot_average;
  logic signed [12:0] pilot_frame;
  logic signed [13:0] pilot_error;
  logic signed [12:0] pilot_step;
  logic [4:0]         pilot_shift;
  logic               pilot_far;
  logic               weighed;
  logic [2:0]         window_shift;
  logic               window_last;
  logic signed [22:0] estimate_sum;
  logic [6:0]         estimate_count;
  logic signed [23:0] estimate_total;
  logic signed [23:0] estimate_rounded;
  logic signed [15:0] estimate_mean;
  logic               estimate_check;
  logic [15:0]        average_error;
  logic               average_far;
  logic               reload;

  assign abort         = sym_valid && reacquire;
  assign finish        = step == STEP_LAST && !abort;
  assign length_ok     = b_length >= LENGTH_MIN && b_length <= LENGTH_LIMIT;
  assign interpolate   = mode == MODE_FINE && a_valid && b_valid;
  assign coarse_next   = coarse_count + 18'd1;
  assign coarse_pilot  = mode == MODE_COARSE && !b_header && b_valid;
  // Header lags drive the coarse update from gear 3 and the header lag
  // average only from headers that the frame synchronizer detected.
  assign coarse_header = mode == MODE_COARSE && b_header && b_valid && b_detected && gear >= 4'd3;
  assign header_gear   = gear - 4'd2;
  assign fine_update   = mode == MODE_FINE && a_valid && b_valid && length_ok;
  assign header_lag    = b_header && b_valid && b_detected && gear >= 4'd3;
  assign drift_shift   = gear - 4'd1;
  assign drift_far     = drift[15:10] != {6{drift[15]}};

  // Pilot lag average of fine mode: the lags, clipped to +-4,095 (5.1 lags of
  // Rs/1,476 over 18 symbols), are averaged with shift cfg_kf + 2, running
  // ahead on a frame's blocks; the frame's result is kept when its next
  // header is detected at the predicted place and dropped when that header
  // end is a flywheel one, is missed or a header ends elsewhere. A kept
  // average of 512 or more (a residual of Rs/2,304) ends fine mode.
  assign frame_end     = consume && header_complete;
  assign pilot_lag     = (theta > 16'sd4095) ? 13'sd4095 : (theta < -16'sd4095) ? -13'sd4095 : 13'(theta);
  assign pilot_shift   = 5'(cfg_kf) + 5'd2;
  assign pilot_far     = pilot_average[12:9] != {4{pilot_average[12]}};

  // --------------------------------------------------------------------------
  // Restart conditions
  // --------------------------------------------------------------------------
  // A new MODCOD or frame type restarts the loop from the next estimate. Any
  // other estimate is weighed only once its own header end arrives at the
  // predicted place.
  assign config_change  = cfg_modcod != frame_modcod || cfg_short != frame_short;
  assign start          = start_valid && (mode == MODE_IDLE || config_pending);
  assign estimate_error = start_freq - freq[23:8];
  assign estimate_far   = $signed(estimate_error[15:11]) > ERROR_HIGH || $signed(estimate_error[15:11]) < ERROR_LOW;
  assign weighed        = confirmed && mode != MODE_IDLE;
  assign restart        = weighed && estimate_far;

  // Estimate average: the estimates of 2^max(cfg_kf / 2, 1) weighed headers
  // are averaged, and a mean 2,048 or more from the loop (Rs/32, beyond the
  // pilot lags' unambiguous Rs/36) restarts it from the mean one symbol later.
  // Every reload of the frequency clears the window.
  assign window_shift     = (cfg_kf[3:1] == 3'd0) ? 3'd1 : cfg_kf[3:1];
  assign window_last      = 8'(estimate_count) + 8'd1 == (8'd1 << window_shift);
  assign estimate_total   = 24'(estimate_sum) + 24'($signed(start_freq));
  assign estimate_rounded = (estimate_total + (24'sd1 <<< (window_shift - 3'd1))) >>> window_shift;
  assign average_error    = estimate_mean - freq[23:8];
  assign average_far      = estimate_check && mode != MODE_IDLE
                            && average_error[15:11] != {5{average_error[15]}};
  assign reload           = start || restart || average_far;

  cr_cordic u_cordic (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (advance && (step == 6'd1 || step == STEP_ANGLE1)),
    .step    (advance && step != 6'd1 && step != STEP_ANGLE1 && step < STEP_THETA && step != 6'd0),
    .in_x    (step == 6'd1 ? first_x : second_x),
    .in_y    (step == 6'd1 ? first_y : second_y),
    .angle   (angle)
  );

  assign delta_magnitude = delta[15] ? 16'(-delta) : 16'(delta);

  cr_divider u_divider (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (advance && step == STEP_DIVIDE),
    .step        (advance && step > STEP_DIVIDE && step < STEP_QUOTIENT),
    .numerator   ({delta_magnitude[15:0], 8'd0} + 24'(distance[10:1])),
    .denominator (distance),
    .quotient    (quotient)
  );

  // Gain 256/18 for a pilot half-block lag, 256/45 for a header one. The
  // coarse shift (gear) steps up to cfg_kf as 1/n, so early blocks are averaged.
  assign theta_pilot      = (20'(theta) <<< 4) - (20'(theta) <<< 1);
  assign theta_header     = (20'(theta) <<< 2) + (20'(theta) <<< 1) - (20'(theta) >>> 2) - (20'(theta) >>> 4);
  assign quotient_signed  = delta[15] ? -$signed({1'b0, quotient}) : $signed({1'b0, quotient});

  // Step results, each clocked in its own step
  logic clk_angle1;
  logic clk_theta;
  logic clk_phase;
  logic clk_delta;
  logic clk_slope;
  logic clk_product;

  clock_gate u_angle1_gate (
    .clk     (clk),
    .en      (advance && step == STEP_ANGLE1),
    .test_en (scan_en),
    .gclk    (clk_angle1)
  );

  clock_gate u_theta_gate (
    .clk     (clk),
    .en      (advance && step == STEP_THETA),
    .test_en (scan_en),
    .gclk    (clk_theta)
  );

  clock_gate u_phase_gate (
    .clk     (clk),
    .en      (advance && step == STEP_PHASE),
    .test_en (scan_en),
    .gclk    (clk_phase)
  );

  clock_gate u_delta_gate (
    .clk     (clk),
    .en      (advance && step == STEP_DELTA),
    .test_en (scan_en),
    .gclk    (clk_delta)
  );

  clock_gate u_slope_gate (
    .clk     (clk),
    .en      (advance && step == STEP_QUOTIENT),
    .test_en (scan_en),
    .gclk    (clk_slope)
  );

  clock_gate u_product_gate (
    .clk     (clk),
    .en      (advance && step == STEP_PRODUCT),
    .test_en (scan_en),
    .gclk    (clk_product)
  );

  always_ff @(posedge clk_angle1) begin
    angle1 <= angle;
  end

  always_ff @(posedge clk_theta) begin
    theta <= $signed(angle - angle1);
  end

  // The average only moves at a finish, so it is stable from here to the last step
  always_ff @(posedge clk_phase) begin
    b_phase     <= angle1 + 16'(theta >>> 1) - 16'd8192;
    drift_error <= 17'(theta) - 17'(drift);
    pilot_error <= 14'(pilot_lag) - 14'(pilot_frame);
  end

  always_ff @(posedge clk_delta) begin
    delta <= $signed(b_phase - a_phase);
    if (a_header && !b_header) begin
      distance <= b_length - 11'd27;
    end else if (!a_header && b_header) begin
      distance <= b_length + 11'd27;
    end else begin
      distance <= b_length;
    end
  end

  always_ff @(posedge clk_slope) begin
    if (quotient_signed > 25'sd131071) begin
      slope <= 18'sd131071;
    end else if (quotient_signed < -25'sd131072) begin
      slope <= -18'sd131072;
    end else begin
      slope <= 18'(quotient_signed);
    end
  end

  always_ff @(posedge clk_product) begin
    product          <= slope * $signed(a_header ? 8'sd89 : 8'sd35);
    coarse_increment <= b_header ? 24'(theta_header >>> header_gear) : 24'(theta_pilot >>> gear);
    fine_increment   <= 24'(slope >>> cfg_kp);
    drift_step       <= 16'(drift_error >>> drift_shift);
    pilot_step       <= 13'(pilot_error >>> pilot_shift);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_exists       <= 1'b0;
      a_start        <= 12'd0;
      a_header       <= 1'b1;
      a_phase        <= 16'd0;
      a_valid        <= 1'b0;
      b_start        <= 12'd0;
      b_header       <= 1'b1;
      b_valid        <= 1'b0;
      b_detected     <= 1'b0;
      b_length       <= 11'd0;
      segment_count  <= 11'd0;
      step           <= 6'd0;
      mode           <= MODE_IDLE;
      coarse_count   <= 18'd0;
      gear           <= 4'd0;
      freq           <= 24'sd0;
      drift          <= 16'sd0;
      pilot_average  <= 13'sd0;
      pilot_frame    <= 13'sd0;
      estimate_sum   <= 23'sd0;
      estimate_count <= 7'd0;
      estimate_mean  <= 16'sd0;
      estimate_check <= 1'b0;
      estimate_new   <= 1'b0;
      config_pending <= 1'b0;
      frame_modcod   <= 5'd4;
      frame_short    <= 1'b0;
    end else if (advance) begin

      // Segment bookkeeping on the consumed symbol
      if (abort) begin
        a_exists      <= 1'b1;
        a_start       <= (sym_addr >= 12'd89) ? sym_addr - 12'd89 : sym_addr + 12'd2983;
        a_header      <= 1'b1;
        a_valid       <= 1'b0;
        segment_count <= 11'd90;
      end else if (sym_valid && known && block_first) begin
        b_length      <= segment_count;
        b_start       <= sym_addr;
        b_header      <= is_header;
        segment_count <= 11'd1;
      end else if (sym_valid) begin
        segment_count <= (segment_count == 11'd2047) ? 11'd2047 : segment_count + 11'd1;
      end
      if (sym_valid && !reacquire && known && block_last) begin
        b_valid    <= is_pilot || header_complete;
        b_detected <= detected;
      end

      // Sequencer
      if (abort) begin
        step <= 6'd0;
      end else if (sym_valid && known && block_last) begin
        step <= 6'd1;
      end else if (finish) begin
        step <= 6'd0;
      end else if (step != 6'd0) begin
        step <= step + 6'd1;
      end

      // Reference hand-over
      if (finish) begin
        a_exists <= 1'b1;
        a_start  <= b_start;
        a_header <= b_header;
        a_phase  <= b_phase;
        a_valid  <= b_valid;
      end

      // Frequency loop
      frame_modcod <= cfg_modcod;
      frame_short  <= cfg_short;
      if (reload) begin
        freq         <= (start || restart) ? $signed({start_freq, 8'd0}) : $signed({estimate_mean, 8'd0});
        mode         <= MODE_COARSE;
        coarse_count <= 18'd0;
        gear         <= 4'd0;
      end else if (finish && coarse_pilot) begin
        freq         <= freq + coarse_increment;
        coarse_count <= coarse_next;
        if ((coarse_next & coarse_count) == 18'd0 && gear < cfg_kf) begin
          gear <= gear + 4'd1;
        end
        if (coarse_next >= (18'd2 << cfg_kf)) begin
          mode <= MODE_FINE;
        end
      end else if (finish && coarse_header) begin
        freq <= freq + coarse_increment;
      end else if (finish && mode == MODE_FINE && (drift_far || pilot_far)) begin
        mode         <= MODE_COARSE;
        coarse_count <= 18'd0;
        gear         <= 4'd0;
      end else if (finish && fine_update) begin
        freq <= freq + fine_increment;
      end

      // Estimate average window
      if (mode == MODE_IDLE || reload) begin
        estimate_sum   <= 23'sd0;
        estimate_count <= 7'd0;
      end else if (weighed && window_last) begin
        estimate_mean  <= estimate_rounded[15:0];
        estimate_sum   <= 23'sd0;
        estimate_count <= 7'd0;
      end else if (weighed) begin
        estimate_sum   <= estimate_total[22:0];
        estimate_count <= estimate_count + 7'd1;
      end
      estimate_check <= mode != MODE_IDLE && !reload && weighed && window_last;

      // Pilot lag average, fine mode only
      if (mode != MODE_FINE) begin
        pilot_average <= 13'sd0;
        pilot_frame   <= 13'sd0;
      end else begin
        if (confirmed) begin
          pilot_average <= pilot_frame;
        end
        if (frame_end || abort) begin
          if (!confirmed) begin
            pilot_frame <= pilot_average;
          end
        end else if (finish && !b_header && b_valid) begin
          pilot_frame <= pilot_frame + pilot_step;
        end
      end

      // Header lag average, fine mode only, on detected headers
      if (mode != MODE_FINE) begin
        drift <= 16'sd0;
      end else if (finish && header_lag) begin
        drift <= drift + drift_step;
      end

      // Restart after a new MODCOD or frame type
      if (config_change) begin
        config_pending <= 1'b1;
      end else if (start) begin
        config_pending <= 1'b0;
      end

      // Estimate held until its header end
      if (start_valid) begin
        estimate_new <= 1'b1;
      end else if (sym_valid && sym_hdr_end) begin
        estimate_new <= 1'b0;
      end
    end
  end

  assign freq_lock = mode == MODE_FINE;

  // --------------------------------------------------------------------------
  // Segment record
  // --------------------------------------------------------------------------
  logic [23:0] phase_base;
  assign phase_base = {a_phase, 8'd0};

  // A record is pushed only in the last step, which gates the record queue
  assign record_slot = advance && step == STEP_LAST;

  always_comb begin
    record_push   = advance && finish && a_exists && length_ok;
    record_start  = a_start;
    record_length = b_length;
    record_header = a_header;
    if (interpolate) begin
      record_phase = phase_base - 24'(product >>> 1);
      record_slope = slope;
    end else if (a_valid) begin
      record_phase = phase_base;
      record_slope = 18'sd0;
    end else if (b_valid) begin
      record_phase = {b_phase, 8'd0};
      record_slope = 18'sd0;
    end else begin
      record_phase = 24'd0;
      record_slope = 18'sd0;
    end
  end

  // Seed for the reader, taken with each header record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_low  <= '0;
      seed_high <= '0;
    end else if (record_push && a_header) begin
      seed_low  <= capture_low;
      seed_high <= capture_high;
    end
  end

endmodule
