// ----------------------------------------------------------------------------
// carrier_recovery.sv  Frequency loop, segment ring and pilot phase derotation
// ----------------------------------------------------------------------------
module carrier_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [39:0] in_data,
  input  logic [1:0]  in_kind,
  input  logic [1:0]  in_rot,
  input  logic [15:0] in_index,
  input  logic        in_hdr_end,
  input  logic [15:0] in_freq,
  input  logic        in_freq_valid,
  input  logic [4:0]  cfg_modcod,
  input  logic        cfg_short,
  input  logic [3:0]  cfg_kf,
  input  logic [3:0]  cfg_kp,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [1:0]  out_kind,
  output logic [1:0]  out_rot,
  output logic        out_first,
  output logic        status_freq_lock,
  output logic [15:0] status_freq
);

  localparam int RING_MACROS  = 6;
  localparam int RECORD_WIDTH = 66;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic signed [23:0] freq;
  logic               advance;
  logic               start_valid;
  logic [15:0]        start_freq;
  logic               sym_valid;
  logic [1:0]         sym_kind;
  logic [1:0]         sym_rot;
  logic [6:0]         sym_index;
  logic               sym_hdr_end;
  logic [11:0]        sym_addr;
  logic signed [7:0]  sym_i_on;
  logic signed [7:0]  sym_q_on;
  logic               ring_write;
  logic [11:0]        ring_write_addr;
  logic [31:0]        ring_write_data;

  cr_write u_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_kind       (in_kind),
    .in_rot        (in_rot),
    .in_index      (in_index),
    .in_hdr_end    (in_hdr_end),
    .in_freq       (in_freq),
    .in_freq_valid (in_freq_valid),
    .freq          (freq),
    .advance       (advance),
    .start_valid   (start_valid),
    .start_freq    (start_freq),
    .sym_valid     (sym_valid),
    .sym_kind      (sym_kind),
    .sym_rot       (sym_rot),
    .sym_index     (sym_index),
    .sym_hdr_end   (sym_hdr_end),
    .sym_addr      (sym_addr),
    .sym_i_on      (sym_i_on),
    .sym_q_on      (sym_q_on),
    .ring_write    (ring_write),
    .ring_addr     (ring_write_addr),
    .ring_data     (ring_write_data)
  );

  // --------------------------------------------------------------------------
  // Estimation
  // --------------------------------------------------------------------------
  logic [89:0]        header_bits;
  logic               record_slot;
  logic               record_push;
  logic [11:0]        push_start;
  logic [10:0]        push_length;
  logic               push_header;
  logic [23:0]        push_phase;
  logic signed [17:0] push_slope;
  logic [35:0]        seed_low;
  logic [35:0]        seed_high;

  plheader_pattern u_header_pattern (
    .modcod      (cfg_modcod),
    .short_frame (cfg_short),
    .bits        (header_bits)
  );

  cr_estimator u_estimator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .advance       (advance),
    .start_valid   (start_valid),
    .start_freq    (start_freq),
    .sym_valid     (sym_valid),
    .sym_kind      (sym_kind),
    .sym_rot       (sym_rot),
    .sym_index     (sym_index),
    .sym_hdr_end   (sym_hdr_end),
    .sym_addr      (sym_addr),
    .sym_i_on      (sym_i_on),
    .sym_q_on      (sym_q_on),
    .header_bits   (header_bits),
    .cfg_modcod    (cfg_modcod),
    .cfg_short     (cfg_short),
    .cfg_kf        (cfg_kf),
    .cfg_kp        (cfg_kp),
    .freq          (freq),
    .freq_lock     (status_freq_lock),
    .record_slot   (record_slot),
    .record_push   (record_push),
    .record_start  (push_start),
    .record_length (push_length),
    .record_header (push_header),
    .record_phase  (push_phase),
    .record_slope  (push_slope),
    .seed_low      (seed_low),
    .seed_high     (seed_high)
  );

  assign status_freq = freq[23:8];

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  logic                    record_pop;
  logic                    record_empty;
  logic [RECORD_WIDTH-1:0] record_head;

  cr_record_fifo #(.WIDTH(RECORD_WIDTH), .DEPTH(4)) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push_slot (record_slot),
    .push      (record_push),
    .push_data ({push_slope, push_phase, push_header, push_length, push_start}),
    .pop       (record_pop),
    .head      (record_head),
    .empty     (record_empty)
  );

  // --------------------------------------------------------------------------
  // Segment ring
  // --------------------------------------------------------------------------
  logic        read_issue;
  logic [11:0] read_addr;
  logic [31:0] macro_rdata [RING_MACROS];
  logic [31:0] read_data   [RING_MACROS];
  logic [RING_MACROS-1:0] macro_write;
  logic [RING_MACROS-1:0] macro_read;

  always_comb begin
    for (int macro = 0; macro < RING_MACROS; macro++) begin
      macro_write[macro] = ring_write && ring_write_addr[11:9] == 3'(macro);
      macro_read[macro]  = read_issue && read_addr[11:9] == 3'(macro);
    end
  end

  sram_512x32 u_ring0 (
    .clk       (clk),
    .cs        (macro_write[0] || macro_read[0]),
    .we        (macro_write[0]),
    .wmask     (4'hF),
    .addr      (macro_write[0] ? ring_write_addr[8:0] : read_addr[8:0]),
    .wdata     (ring_write_data),
    .rdata     (macro_rdata[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  sram_512x32 u_ring1 (
    .clk       (clk),
    .cs        (macro_write[1] || macro_read[1]),
    .we        (macro_write[1]),
    .wmask     (4'hF),
    .addr      (macro_write[1] ? ring_write_addr[8:0] : read_addr[8:0]),
    .wdata     (ring_write_data),
    .rdata     (macro_rdata[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  sram_512x32 u_ring2 (
    .clk       (clk),
    .cs        (macro_write[2] || macro_read[2]),
    .we        (macro_write[2]),
    .wmask     (4'hF),
    .addr      (macro_write[2] ? ring_write_addr[8:0] : read_addr[8:0]),
    .wdata     (ring_write_data),
    .rdata     (macro_rdata[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  sram_512x32 u_ring3 (
    .clk       (clk),
    .cs        (macro_write[3] || macro_read[3]),
    .we        (macro_write[3]),
    .wmask     (4'hF),
    .addr      (macro_write[3] ? ring_write_addr[8:0] : read_addr[8:0]),
    .wdata     (ring_write_data),
    .rdata     (macro_rdata[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  sram_512x32 u_ring4 (
    .clk       (clk),
    .cs        (macro_write[4] || macro_read[4]),
    .we        (macro_write[4]),
    .wmask     (4'hF),
    .addr      (macro_write[4] ? ring_write_addr[8:0] : read_addr[8:0]),
    .wdata     (ring_write_data),
    .rdata     (macro_rdata[4]),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  sram_512x32 u_ring5 (
    .clk       (clk),
    .cs        (macro_write[5] || macro_read[5]),
    .we        (macro_write[5]),
    .wmask     (4'hF),
    .addr      (macro_write[5] ? ring_write_addr[8:0] : read_addr[8:0]),
    .wdata     (ring_write_data),
    .rdata     (macro_rdata[5]),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // Read data arrives after the falling edge and is taken straight into a flop
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < RING_MACROS; macro++) begin
      read_data[macro] <= macro_rdata[macro];
    end
  end

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------
  cr_reader u_reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .record_empty     (record_empty),
    .record_start     (record_head[11:0]),
    .record_length    (record_head[22:12]),
    .record_header    (record_head[23]),
    .record_phase     (record_head[47:24]),
    .record_slope     (record_head[65:48]),
    .record_pop       (record_pop),
    .seed_low         (seed_low),
    .seed_high        (seed_high),
    .ring_write       (ring_write),
    .ring_write_macro (ring_write_addr[11:9]),
    .read_issue       (read_issue),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_kind         (out_kind),
    .out_rot          (out_rot),
    .out_first        (out_first)
  );

endmodule
