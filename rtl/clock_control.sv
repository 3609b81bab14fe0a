// ----------------------------------------------------------------------------
// clock_control.sv  Stop gate, stop sequencer and domain reset
// ----------------------------------------------------------------------------
module clock_control #(
  parameter int PEERS = 1
) (
  input  logic             clk,
  input  logic             rst_pin_n,
  input  logic             test_mode,
  input  logic             stop_req,

  // Own domain
  output logic             gclk,
  output logic             rst_n_out,
  output logic             pin_rst_n,
  output logic             pin_released,
  output logic [PEERS-1:0] side_freeze,
  output logic [PEERS-1:0] side_clear,

  // Levels to the peers and to APB
  output logic             quiet,
  output logic             stopped,
  output logic             in_reset,
  output logic [PEERS-1:0] ack,

  // Levels from the peers
  input  logic [PEERS-1:0] peer_quiet,
  input  logic [PEERS-1:0] peer_stopped,
  input  logic [PEERS-1:0] peer_ack,
  input  logic [PEERS-1:0] peer_rst_n
);

  typedef enum logic [2:0] {
    PIN_RESET,
    STOPPED,
    RESTART,
    RUN,
    QUIET,
    CLEAR
  } state_t;

  // Cycles in QUIET before an acknowledge is trusted (3 own + 4 of the
  // slowest peer, rounded up), and restart stretch landmarks
  localparam logic [3:0] ACK_WAIT      = 4'd9;
  localparam logic [3:0] CLEAR_FIRST   = 4'd4;
  localparam logic [3:0] CLEAR_LAST    = 4'd7;
  localparam logic [3:0] RESET_RELEASE = 4'd7;
  localparam logic [3:0] RESTART_END   = 4'd8;

  state_t           state;
  state_t           state_next;
  logic [3:0]       count;
  logic             stop_seen;
  logic [2:0]       low_line;

  logic [PEERS-1:0] quiet_seen;
  logic [PEERS-1:0] stopped_seen;
  logic [PEERS-1:0] ack_seen;
  logic [PEERS-1:0] pin_seen;
  logic             acked;

  logic             gate_en;
  logic             own_clear;
  logic             hold_rst_n;
  logic             gate_next;
  logic             clear_next;
  logic             quiet_next;
  logic             stopped_next;
  logic             in_reset_next;
  logic             hold_next;

  // ==========================================================================
  // Pin reset and synchronizers
  // ==========================================================================

  reset_sync u_pin_reset (
    .clk       (clk),
    .rst_n_in  (rst_pin_n),
    .test_mode (test_mode),
    .rst_n_out (pin_rst_n)
  );

  sync_2ff u_pin_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_pin_n),
    .q     (pin_released)
  );

  // Reset value 1 keeps a stopped domain stopped until the real level is seen
  sync_2ff #(.RESET_VALUE(1'b1)) u_stop_sync (
    .clk   (clk),
    .rst_n (pin_rst_n),
    .d     (stop_req),
    .q     (stop_seen)
  );

  for (genvar peer = 0; peer < PEERS; peer++) begin : g_peer
    sync_2ff u_quiet_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (peer_quiet[peer]),
      .q     (quiet_seen[peer])
    );

    sync_2ff u_stopped_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (peer_stopped[peer]),
      .q     (stopped_seen[peer])
    );

    sync_2ff u_ack_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (peer_ack[peer]),
      .q     (ack_seen[peer])
    );

    sync_2ff u_pin_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (peer_rst_n[peer]),
      .q     (pin_seen[peer])
    );
  end

  // ==========================================================================
  // Stop sequencer
  // ==========================================================================

  assign acked = &(ack_seen | stopped_seen);

  always_comb begin
    state_next = state;
    case (state)
      PIN_RESET: state_next = STOPPED;
      STOPPED:   if (!stop_seen) state_next = RESTART;
      RESTART:   if (count == RESTART_END) state_next = RUN;
      RUN:       if (stop_seen) state_next = QUIET;
      QUIET: begin
        if (!stop_seen) begin
          state_next = RUN;
        end else if (count >= ACK_WAIT && acked) begin
          state_next = CLEAR;
        end
      end
      CLEAR:     state_next = STOPPED;
      default:   state_next = STOPPED;
    endcase
  end

  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      state <= PIN_RESET;
      count <= '0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        count <= '0;
      end else if (count != 4'hF) begin
        count <= count + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Gate, FIFO sides and published levels
  // ==========================================================================

  // These registers have no reset. A falling pin jumps the sequencer to
  // PIN_RESET, which holds them, so they never see an asynchronous change;
  // the synchronized pin then takes them through freeze, clear and close.
  // The gate is opened for the clear even if it was closed, so that the
  // sides are known to be empty at power-on and after every pin reset.
  always_comb begin
    gate_next     = gate_en;
    clear_next    = own_clear;
    quiet_next    = quiet;
    stopped_next  = stopped;
    in_reset_next = in_reset;
    hold_next     = hold_rst_n;

    if (!pin_released) begin
      gate_next     = !low_line[2];
      clear_next    = low_line[1];
      quiet_next    = 1'b1;
      stopped_next  = stopped || low_line[2];
      in_reset_next = 1'b1;
      hold_next     = 1'b0;
    end else begin
      case (state)
        RUN: begin
          gate_next     = 1'b1;
          clear_next    = 1'b0;
          quiet_next    = 1'b0;
          stopped_next  = 1'b0;
          in_reset_next = 1'b0;
          hold_next     = 1'b1;
        end
        QUIET: begin
          gate_next     = 1'b1;
          clear_next    = 1'b0;
          quiet_next    = 1'b1;
          stopped_next  = 1'b0;
          in_reset_next = 1'b0;
          hold_next     = 1'b1;
        end
        CLEAR: begin
          gate_next     = 1'b1;
          clear_next    = 1'b1;
          quiet_next    = 1'b1;
          stopped_next  = 1'b0;
          in_reset_next = 1'b0;
          hold_next     = 1'b1;
        end
        STOPPED: begin
          gate_next     = 1'b0;
          clear_next    = 1'b1;
          quiet_next    = 1'b1;
          stopped_next  = 1'b1;
          in_reset_next = 1'b1;
          hold_next     = 1'b0;
        end
        RESTART: begin
          gate_next     = 1'b1;
          clear_next    = count >= CLEAR_FIRST && count <= CLEAR_LAST;
          quiet_next    = 1'b1;
          stopped_next  = 1'b1;
          in_reset_next = 1'b1;
          hold_next     = count >= RESET_RELEASE;
        end
        default: begin
          hold_next     = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    low_line   <= {low_line[1:0], !pin_released};
    gate_en    <= gate_next;
    own_clear  <= clear_next;
    quiet      <= quiet_next;
    stopped    <= stopped_next;
    ack        <= quiet_seen;
  end

  // Cleared by the pin itself, so that a pulse too short for the synchronized
  // pin still holds the domain until the restart. Its data input is 0 from
  // the pin's fall until the restart, so the release of this reset is safe.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      hold_rst_n <= 1'b0;
    end else begin
      hold_rst_n <= hold_next;
    end
  end

  // Only pclk reads this level, so it may follow the pin at once
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= in_reset_next;
    end
  end

  // Quiet also freezes the domain's own sides. Sides toward a peer that is
  // quiet, stopped or held at its pin stay frozen.
  assign side_freeze = {PEERS{quiet}} | quiet_seen | stopped_seen | ~pin_seen;
  assign side_clear  = {PEERS{own_clear}} | stopped_seen;

  // ==========================================================================
  // Stop gate and domain reset
  // ==========================================================================

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // Released from the gated tree, so removal does not depend on insertion
  reset_sync u_domain_reset (
    .clk       (gclk),
    .rst_n_in  (hold_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

endmodule
