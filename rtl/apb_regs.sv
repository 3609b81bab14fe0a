// ----------------------------------------------------------------------------
// apb_regs.sv  APB register file and crossing handshakes
// ----------------------------------------------------------------------------
module apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        stop_rst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [4:0]  cfg_modcod,
  output logic        cfg_short,
  output logic [17:0] cfg_gold_n,
  output logic [31:0] cfg_step,
  output logic [3:0]  cfg_tr_kp,
  output logic [4:0]  cfg_tr_ki,
  output logic [3:0]  cfg_cr_kf,
  output logic [3:0]  cfg_cr_kp,
  output logic [3:0]  cfg_eq_mu_cma,
  output logic [3:0]  cfg_eq_mu_lms,
  output logic [15:0] cfg_eq_cma_len,
  output logic [15:0] cfg_fs_threshold,
  output logic        reload_req,
  input  logic        reload_ack,
  output logic        snap_req,
  input  logic        snap_ack,
  input  logic        snap_frame_lock,
  input  logic        snap_freq_lock,
  input  logic        snap_eq_dd,
  input  logic [15:0] snap_frames,
  input  logic [15:0] snap_dropped,
  input  logic [15:0] snap_freq,
  input  logic [15:0] snap_timing,
  output logic [2:0]  stop_req,
  input  logic [2:0]  stopped,
  input  logic        dsp_in_reset,
  output logic [2:0]  stop_ack
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_FRAME_CFG      = 10'h001;
  localparam logic [9:0] ADDR_SCRAMBLE       = 10'h002;
  localparam logic [9:0] ADDR_SYMBOL_STEP    = 10'h003;
  localparam logic [9:0] ADDR_TIMING_GAIN    = 10'h004;
  localparam logic [9:0] ADDR_CARRIER_GAIN   = 10'h005;
  localparam logic [9:0] ADDR_EQ_GAIN        = 10'h006;
  localparam logic [9:0] ADDR_SYNC_THRESHOLD = 10'h007;
  localparam logic [9:0] ADDR_CFG_RELOAD     = 10'h008;
  localparam logic [9:0] ADDR_STOP_REQ       = 10'h00C;
  localparam logic [9:0] ADDR_STOP_STATUS    = 10'h00D;
  localparam logic [9:0] ADDR_SNAPSHOT       = 10'h010;
  localparam logic [9:0] ADDR_STATUS         = 10'h011;
  localparam logic [9:0] ADDR_FRAME_COUNT    = 10'h012;
  localparam logic [9:0] ADDR_DROP_COUNT     = 10'h013;
  localparam logic [9:0] ADDR_FREQ_EST       = 10'h014;
  localparam logic [9:0] ADDR_TIMING_ERROR   = 10'h015;

  localparam logic [31:0] ID_VALUE = 32'h4845_5A44;

  // Reset values
  localparam logic [4:0]  RESET_MODCOD    = 5'd4;
  localparam logic        RESET_SHORT     = 1'b0;
  localparam logic [17:0] RESET_GOLD_N    = 18'd0;
  localparam logic [31:0] RESET_STEP      = 32'h0130_0000;
  localparam logic [3:0]  RESET_TR_KP     = 4'd6;
  localparam logic [4:0]  RESET_TR_KI     = 5'd12;
  localparam logic [3:0]  RESET_CR_KF     = 4'd6;
  localparam logic [3:0]  RESET_CR_KP     = 4'd4;
  localparam logic [3:0]  RESET_MU_CMA    = 4'd10;
  localparam logic [3:0]  RESET_MU_LMS    = 4'd9;
  localparam logic [15:0] RESET_CMA_LEN   = 16'd4096;
  localparam logic [15:0] RESET_THRESHOLD = 16'h2000;

  // A request pin stays low this many cycles before it may rise again, so
  // that a stopped level still in flight is seen first
  localparam logic [2:0] STOP_HOLDOFF = 3'd6;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  logic       reload_ack_sync;
  logic       snap_ack_sync;
  logic       dsp_in_reset_sync;
  logic [2:0] stopped_sync;

  sync_2ff u_sync_reload_ack (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (reload_ack),
    .q     (reload_ack_sync)
  );

  sync_2ff u_sync_snap_ack (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  sync_2ff u_sync_dsp_in_reset (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (dsp_in_reset),
    .q     (dsp_in_reset_sync)
  );

  // On the stop reset, so that stop_ack shows the stopped levels through presetn
  for (genvar d = 0; d < 3; d++) begin : g_sync_stopped
    sync_2ff u_sync_stopped (
      .clk   (pclk),
      .rst_n (stop_rst_n),
      .d     (stopped[d]),
      .q     (stopped_sync[d])
    );
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------
  logic        alive;
  logic        error;
  logic [9:0]  word_addr;
  logic        setup_phase;
  logic        write_access;
  logic        mapped;
  logic        read_only;
  logic [31:0] read_value;

  assign word_addr    = paddr[11:2];
  assign setup_phase  = psel && !penable;
  assign write_access = psel && penable && pwrite && mapped && !read_only && alive;

  always_comb begin
    mapped    = 1'b1;
    read_only = 1'b0;
    case (word_addr)
      ADDR_ID,
      ADDR_STOP_STATUS,
      ADDR_STATUS,
      ADDR_FRAME_COUNT,
      ADDR_DROP_COUNT,
      ADDR_FREQ_EST,
      ADDR_TIMING_ERROR:   read_only = 1'b1;
      ADDR_FRAME_CFG,
      ADDR_SCRAMBLE,
      ADDR_SYMBOL_STEP,
      ADDR_TIMING_GAIN,
      ADDR_CARRIER_GAIN,
      ADDR_EQ_GAIN,
      ADDR_SYNC_THRESHOLD,
      ADDR_CFG_RELOAD,
      ADDR_STOP_REQ,
      ADDR_SNAPSHOT:       read_only = 1'b0;
      default:             mapped    = 1'b0;
    endcase
    if (paddr[1:0] != 2'd0) begin
      mapped = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic [4:0]  reg_modcod;
  logic        reg_short;
  logic [17:0] reg_gold_n;
  logic [31:0] reg_step;
  logic [3:0]  reg_tr_kp;
  logic [4:0]  reg_tr_ki;
  logic [3:0]  reg_cr_kf;
  logic [3:0]  reg_cr_kp;
  logic [3:0]  reg_mu_cma;
  logic [3:0]  reg_mu_lms;
  logic [15:0] reg_cma_len;
  logic [15:0] reg_threshold;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      reg_modcod    <= RESET_MODCOD;
      reg_short     <= RESET_SHORT;
      reg_gold_n    <= RESET_GOLD_N;
      reg_step      <= RESET_STEP;
      reg_tr_kp     <= RESET_TR_KP;
      reg_tr_ki     <= RESET_TR_KI;
      reg_cr_kf     <= RESET_CR_KF;
      reg_cr_kp     <= RESET_CR_KP;
      reg_mu_cma    <= RESET_MU_CMA;
      reg_mu_lms    <= RESET_MU_LMS;
      reg_cma_len   <= RESET_CMA_LEN;
      reg_threshold <= RESET_THRESHOLD;
    end else if (write_access) begin
      case (word_addr)
        ADDR_FRAME_CFG: begin
          reg_modcod <= pwdata[4:0];
          reg_short  <= pwdata[8];
        end
        ADDR_SCRAMBLE: begin
          reg_gold_n <= pwdata[17:0];
        end
        ADDR_SYMBOL_STEP: begin
          reg_step <= pwdata;
        end
        ADDR_TIMING_GAIN: begin
          reg_tr_kp <= pwdata[3:0];
          reg_tr_ki <= pwdata[12:8];
        end
        ADDR_CARRIER_GAIN: begin
          reg_cr_kf <= pwdata[3:0];
          reg_cr_kp <= pwdata[11:8];
        end
        ADDR_EQ_GAIN: begin
          reg_mu_cma  <= pwdata[3:0];
          reg_mu_lms  <= pwdata[11:8];
          reg_cma_len <= pwdata[31:16];
        end
        ADDR_SYNC_THRESHOLD: begin
          reg_threshold <= pwdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Configuration reload
  // --------------------------------------------------------------------------
  // The pclk copy below is loaded as the request rises and held until the
  // acknowledge has risen and fallen again
  logic reload_wanted;
  logic reload_start;
  logic reload_busy;
  logic reload_write;
  logic dsp_in_reset_last;
  logic dsp_reset_edge;

  assign reload_write   = write_access && word_addr == ADDR_CFG_RELOAD && pwdata[0];
  assign dsp_reset_edge = dsp_in_reset_sync != dsp_in_reset_last;
  assign reload_busy    = reload_req || reload_ack_sync;
  assign reload_start   = reload_wanted && !reload_busy;

  // A reload is also wanted out of reset and on both edges of the dsp reset.
  // The entry edge has the request waiting as the domain leaves reset, and
  // the exit edge brings in the writes made meanwhile.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      reload_wanted     <= 1'b1;
      reload_req        <= 1'b0;
      dsp_in_reset_last <= 1'b0;
    end else begin
      dsp_in_reset_last <= dsp_in_reset_sync;
      if (reload_start) begin
        reload_wanted <= 1'b0;
      end else if (reload_write || dsp_reset_edge) begin
        reload_wanted <= 1'b1;
      end
      if (reload_start) begin
        reload_req <= 1'b1;
      end else if (reload_ack_sync) begin
        reload_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_modcod       <= RESET_MODCOD;
      cfg_short        <= RESET_SHORT;
      cfg_gold_n       <= RESET_GOLD_N;
      cfg_step         <= RESET_STEP;
      cfg_tr_kp        <= RESET_TR_KP;
      cfg_tr_ki        <= RESET_TR_KI;
      cfg_cr_kf        <= RESET_CR_KF;
      cfg_cr_kp        <= RESET_CR_KP;
      cfg_eq_mu_cma    <= RESET_MU_CMA;
      cfg_eq_mu_lms    <= RESET_MU_LMS;
      cfg_eq_cma_len   <= RESET_CMA_LEN;
      cfg_fs_threshold <= RESET_THRESHOLD;
    end else if (reload_start) begin
      cfg_modcod       <= reg_modcod;
      cfg_short        <= reg_short;
      cfg_gold_n       <= reg_gold_n;
      cfg_step         <= reg_step;
      cfg_tr_kp        <= reg_tr_kp;
      cfg_tr_ki        <= reg_tr_ki;
      cfg_cr_kf        <= reg_cr_kf;
      cfg_cr_kp        <= reg_cr_kp;
      cfg_eq_mu_cma    <= reg_mu_cma;
      cfg_eq_mu_lms    <= reg_mu_lms;
      cfg_eq_cma_len   <= reg_cma_len;
      cfg_fs_threshold <= reg_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------
  logic        snap_wanted;
  logic        snap_start;
  logic        snap_busy;
  logic        snap_write;
  logic        snap_done;
  logic [2:0]  status_bits;
  logic [15:0] status_frames;
  logic [15:0] status_dropped;
  logic [15:0] status_freq;
  logic [15:0] status_timing;

  assign snap_write = write_access && word_addr == ADDR_SNAPSHOT && pwdata[0];
  assign snap_busy  = snap_req || snap_ack_sync;
  assign snap_start = snap_wanted && !snap_busy;
  assign snap_done  = snap_req && snap_ack_sync;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      snap_wanted <= 1'b0;
      snap_req    <= 1'b0;
    end else begin
      if (snap_start) begin
        snap_wanted <= 1'b0;
      end else if (snap_write) begin
        snap_wanted <= 1'b1;
      end
      if (snap_start) begin
        snap_req <= 1'b1;
      end else if (snap_done) begin
        snap_req <= 1'b0;
      end
    end
  end

  // The dsp side holds its copy from its acknowledge until the next request,
  // so the copy is stable once the synchronized acknowledge is seen
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      status_bits    <= 3'd0;
      status_frames  <= 16'd0;
      status_dropped <= 16'd0;
      status_freq    <= 16'd0;
      status_timing  <= 16'd0;
    end else if (snap_done) begin
      status_bits    <= {snap_eq_dd, snap_freq_lock, snap_frame_lock};
      status_frames  <= snap_frames;
      status_dropped <= snap_dropped;
      status_freq    <= snap_freq;
      status_timing  <= snap_timing;
    end
  end

  // --------------------------------------------------------------------------
  // Clock stop requests
  // --------------------------------------------------------------------------
  logic [2:0] stop_register;
  logic [2:0] stop_holdoff [3];

  logic       stop_writable;
  logic       stop_write;

  // alive falls at once with presetn, so it must not reach the stop state.
  // This copy sees the fall on a pclk edge and rises at the same edge as
  // alive. It has no reset, because stop_rst_n may be released one edge
  // after pclk_rst_n.
  always_ff @(posedge pclk) begin
    stop_writable <= rst_n;
  end

  assign stop_write = psel && penable && pwrite && mapped && word_addr == ADDR_STOP_REQ &&
                      stop_writable;

  // The stop state is on stop_rst_n, which presetn alone does not assert, so a
  // stopped domain stays stopped through it
  always_ff @(posedge pclk or negedge stop_rst_n) begin
    if (!stop_rst_n) begin
      stop_register <= 3'd0;
    end else if (stop_write) begin
      stop_register <= pwdata[2:0];
    end
  end

  // A request rises only once the previous stop has been acknowledged low.
  // The hold-off also runs out of reset, while the stopped synchronizers
  // still show their reset value.
  for (genvar d = 0; d < 3; d++) begin : g_stop
    always_ff @(posedge pclk or negedge stop_rst_n) begin
      if (!stop_rst_n) begin
        stop_req[d]     <= 1'b0;
        stop_holdoff[d] <= STOP_HOLDOFF;
      end else if (stop_req[d] && !stop_register[d]) begin
        stop_req[d]     <= 1'b0;
        stop_holdoff[d] <= STOP_HOLDOFF;
      end else if (!stop_req[d] && stop_holdoff[d] != 3'd0) begin
        stop_holdoff[d] <= stop_holdoff[d] - 3'd1;
      end else if (!stop_req[d] && stop_register[d] && !stopped_sync[d]) begin
        stop_req[d] <= 1'b1;
      end
    end
  end

  assign stop_ack = stopped_sync;

  // --------------------------------------------------------------------------
  // Read data and response
  // --------------------------------------------------------------------------
  always_comb begin
    read_value = 32'd0;
    case (word_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_FRAME_CFG:      read_value = {23'd0, reg_short, 3'd0, reg_modcod};
      ADDR_SCRAMBLE:       read_value = {14'd0, reg_gold_n};
      ADDR_SYMBOL_STEP:    read_value = reg_step;
      ADDR_TIMING_GAIN:    read_value = {19'd0, reg_tr_ki, 4'd0, reg_tr_kp};
      ADDR_CARRIER_GAIN:   read_value = {20'd0, reg_cr_kp, 4'd0, reg_cr_kf};
      ADDR_EQ_GAIN:        read_value = {reg_cma_len, 4'd0, reg_mu_lms, 4'd0, reg_mu_cma};
      ADDR_SYNC_THRESHOLD: read_value = {16'd0, reg_threshold};
      ADDR_CFG_RELOAD:     read_value = {31'd0, reload_wanted || reload_busy};
      ADDR_STOP_REQ:       read_value = {29'd0, stop_register};
      ADDR_STOP_STATUS:    read_value = {29'd0, stopped_sync};
      ADDR_SNAPSHOT:       read_value = {31'd0, snap_wanted || snap_busy};
      ADDR_STATUS:         read_value = {29'd0, status_bits};
      ADDR_FRAME_COUNT:    read_value = {16'd0, status_frames};
      ADDR_DROP_COUNT:     read_value = {16'd0, status_dropped};
      ADDR_FREQ_EST:       read_value = {16'd0, status_freq};
      ADDR_TIMING_ERROR:   read_value = {16'd0, status_timing};
      default:             read_value = 32'd0;
    endcase
    if (!mapped) begin
      read_value = 32'd0;
    end
  end

  // Read data and error are taken in the setup phase, so both leave on flops
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      alive   <= 1'b0;
      prdata  <= 32'd0;
      error   <= 1'b0;
    end else begin
      alive <= 1'b1;
      if (setup_phase) begin
        prdata <= pwrite ? 32'd0 : read_value;
        error  <= !mapped || (pwrite && read_only);
      end else begin
        error  <= 1'b0;
      end
    end
  end

  // A transfer whose setup phase fell in reset is refused, since pready
  // cannot stall it
  assign pslverr = error || (psel && penable && !alive);
  assign pready  = 1'b1;

endmodule
