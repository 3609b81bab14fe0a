// ----------------------------------------------------------------------------
// output_buffer.sv  Four-macro soft-symbol buffer ahead of the link
// ----------------------------------------------------------------------------
module output_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        in_first,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        push,
  output logic [32:0] push_data,
  input  logic        push_ready,
  input  logic        push_clear,
  output logic [15:0] status_dropped
);

  localparam int unsigned QUEUE_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Packing
  // --------------------------------------------------------------------------
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_first;

  ob_pack u_pack (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_first   (in_first),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_first (word_first)
  );

  // --------------------------------------------------------------------------
  // Pointers and admission
  // --------------------------------------------------------------------------
  // Word pointers modulo twice the depth
  logic [11:0] alloc_ptr;
  logic [11:0] write_ptr;
  logic [11:0] read_ptr;
  logic [11:0] used_count;
  logic        buffer_full;
  logic        start_full;
  logic        start_empty;
  logic [10:0] start_head;
  logic        accept;
  logic        refuse;
  logic        dropping;
  logic        read_go;
  logic        read_first;
  logic        write_go;

  // At most 2048 words are accepted and not yet read, so bit 11 means full
  assign buffer_full = used_count[11];

  always_comb begin
    accept = 1'b0;
    refuse = 1'b0;
    if (word_valid && word_first) begin
      accept = !buffer_full && !start_full;
      refuse = !accept;
    end else if (word_valid && !dropping) begin
      accept = !buffer_full;
      refuse = !accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr  <= 12'd0;
      write_ptr  <= 12'd0;
      read_ptr   <= 12'd0;
      used_count <= 12'd0;
      dropping   <= 1'b0;
    end else begin
      if (accept && !read_go) begin
        used_count <= used_count + 12'd1;
      end else if (read_go && !accept) begin
        used_count <= used_count - 12'd1;
      end
      if (accept) begin
        alloc_ptr <= alloc_ptr + 12'd1;
      end
      if (write_go) begin
        write_ptr <= write_ptr + 12'd1;
      end
      if (read_go) begin
        read_ptr <= read_ptr + 12'd1;
      end
      if (refuse) begin
        dropping <= 1'b1;
      end else if (accept && word_first) begin
        dropping <= 1'b0;
      end
    end
  end

  // Dropped frames, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_dropped <= 16'd0;
    end else if (refuse && status_dropped != 16'hffff) begin
      status_dropped <= status_dropped + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Holding register
  // --------------------------------------------------------------------------
  // A word waits here at most one cycle while a read holds its macro, so two
  // slots chosen by address bit 0 are enough
  logic [31:0] hold_data [2];

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_data[alloc_ptr[0]] <= word_data;
    end
  end

  // --------------------------------------------------------------------------
  // Frame starts
  // --------------------------------------------------------------------------
  ob_start_fifo u_start_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (accept && word_first),
    .push_addr (alloc_ptr[10:0]),
    .pop       (read_go && read_first),
    .head_addr (start_head),
    .empty     (start_empty),
    .full      (start_full)
  );

  assign read_first = !start_empty && (start_head == read_ptr[10:0]);

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  logic [2:0] queue_count;
  logic       stage1_valid;
  logic       stage2_valid;
  logic [2:0] outstanding;

  assign outstanding = queue_count + {2'd0, stage1_valid} + {2'd0, stage2_valid};
  assign read_go     = (write_ptr != read_ptr) && (outstanding < 3'(QUEUE_DEPTH));
  assign write_go    = (alloc_ptr != write_ptr) && !(read_go && read_ptr[1:0] == write_ptr[1:0]);

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic [3:0]  macro_select;
  logic [3:0]  macro_write;
  logic [8:0]  macro_row     [4];
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata   [4];
  logic [31:0] capture_rdata [4];

  assign macro_wdata = hold_data[write_ptr[0]];

  for (genvar m = 0; m < 4; m++) begin : g_port
    logic read_here;
    logic write_here;

    assign read_here       = read_go && (read_ptr[1:0] == 2'(m));
    assign write_here      = write_go && (write_ptr[1:0] == 2'(m));
    assign macro_select[m] = read_here || write_here;
    assign macro_write[m]  = write_here;
    assign macro_row[m]    = write_here ? write_ptr[10:2] : read_ptr[10:2];
  end

  sram_512x32 u_obuf0 (
    .clk       (clk),
    .cs        (macro_select[0]),
    .we        (macro_write[0]),
    .wmask     (4'hf),
    .addr      (macro_row[0]),
    .wdata     (macro_wdata),
    .rdata     (macro_rdata[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  sram_512x32 u_obuf1 (
    .clk       (clk),
    .cs        (macro_select[1]),
    .we        (macro_write[1]),
    .wmask     (4'hf),
    .addr      (macro_row[1]),
    .wdata     (macro_wdata),
    .rdata     (macro_rdata[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  sram_512x32 u_obuf2 (
    .clk       (clk),
    .cs        (macro_select[2]),
    .we        (macro_write[2]),
    .wmask     (4'hf),
    .addr      (macro_row[2]),
    .wdata     (macro_wdata),
    .rdata     (macro_rdata[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  sram_512x32 u_obuf3 (
    .clk       (clk),
    .cs        (macro_select[3]),
    .we        (macro_write[3]),
    .wmask     (4'hf),
    .addr      (macro_row[3]),
    .wdata     (macro_wdata),
    .rdata     (macro_rdata[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

  // Read data settles after the falling edge, so it goes straight into a
  // flop beside each macro on every edge
  always_ff @(posedge clk) begin
    capture_rdata <= macro_rdata;
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  logic [1:0] stage1_macro;
  logic [1:0] stage2_macro;
  logic       stage1_first;
  logic       stage2_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_go;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_macro <= read_ptr[1:0];
    stage1_first <= read_first;
    stage2_macro <= stage1_macro;
    stage2_first <= stage1_first;
  end

  logic        queue_valid;
  logic [32:0] queue_data;
  logic        queue_ready;

  ob_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage2_valid),
    .in_data   ({stage2_first, capture_rdata[stage2_macro]}),
    .count     (queue_count),
    .out_valid (queue_valid),
    .out_data  (queue_data),
    .out_ready (queue_ready)
  );

  // --------------------------------------------------------------------------
  // Resume after a symbol FIFO clear
  // --------------------------------------------------------------------------
  // A clear of the FIFO write side loses the words in the crossing, so the
  // rest of the frame being sent is popped from the queue without a push and
  // the link resumes at the next frame start.
  logic resume;
  logic discard;

  // Synchronous reset, as in the queue, because this flag gates push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resume <= 1'b0;
    end else if (push_clear) begin
      resume <= 1'b1;
    end else if (queue_valid && queue_data[32]) begin
      resume <= 1'b0;
    end
  end

  assign discard     = resume && !queue_data[32];
  assign push        = queue_valid && !discard;
  assign push_data   = queue_data;
  assign queue_ready = push_ready || discard;

endmodule
