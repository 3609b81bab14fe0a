// ----------------------------------------------------------------------------
// cdc_fifo.sv  16-entry flop FIFO with Gray pointers
// ----------------------------------------------------------------------------
module cdc_fifo #(
  parameter int WIDTH = 40
) (
  // Write side
  input  logic             wclk,
  input  logic             wfreeze,
  input  logic             wclear,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] wdata,

  // Read side
  input  logic             rclk,
  input  logic             rfreeze,
  input  logic             rclear,
  output logic             pop_valid,
  input  logic             pop_ready,
  output logic [WIDTH-1:0] rdata,

  // Test
  input  logic             scan_en
);

  localparam int DEPTH      = 16;
  localparam int ADDR_WIDTH = 4;
  localparam int PTR_WIDTH  = ADDR_WIDTH + 1;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [PTR_WIDTH-1:0] wptr_bin;
  logic [PTR_WIDTH-1:0] wptr_gray;
  logic [PTR_WIDTH-1:0] wptr_bin_next;
  logic [PTR_WIDTH-1:0] rptr_gray_sync;
  logic                 full;
  logic                 push;

  logic [PTR_WIDTH-1:0] rptr_bin;
  logic [PTR_WIDTH-1:0] rptr_gray;
  logic [PTR_WIDTH-1:0] rptr_bin_next;
  logic [PTR_WIDTH-1:0] wptr_gray_sync;
  logic                 empty;
  logic                 pop;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign full          = wptr_gray == {~rptr_gray_sync[PTR_WIDTH-1:PTR_WIDTH-2],
                                       rptr_gray_sync[PTR_WIDTH-3:0]};
  assign push_ready    = !full && !wfreeze;
  assign push          = push_valid && push_ready;
  assign wptr_bin_next = wptr_bin + 1'b1;

  // Pointers and storage have no reset, so a far-side reset never moves them
  always_ff @(posedge wclk) begin
    if (wclear) begin
      wptr_bin  <= '0;
      wptr_gray <= '0;
    end else if (push) begin
      wptr_bin  <= wptr_bin_next;
      wptr_gray <= wptr_bin_next ^ (wptr_bin_next >> 1);
    end
  end

  // One clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic clk_entry;

    clock_gate u_entry_gate (
      .clk     (wclk),
      .en      (push && wptr_bin[ADDR_WIDTH-1:0] == ADDR_WIDTH'(entry)),
      .test_en (scan_en),
      .gclk    (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      storage[entry] <= wdata;
    end
  end

  for (genvar bit_index = 0; bit_index < PTR_WIDTH; bit_index++) begin : g_rptr_sync
    sync_2ff u_sync (
      .clk   (wclk),
      .rst_n (1'b1),
      .d     (rptr_gray[bit_index]),
      .q     (rptr_gray_sync[bit_index])
    );
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign empty         = rptr_gray == wptr_gray_sync;
  assign pop_valid     = !empty && !rfreeze;
  assign pop           = pop_valid && pop_ready;
  assign rptr_bin_next = rptr_bin + 1'b1;
  assign rdata         = storage[rptr_bin[ADDR_WIDTH-1:0]];

  always_ff @(posedge rclk) begin
    if (rclear) begin
      rptr_bin  <= '0;
      rptr_gray <= '0;
    end else if (pop) begin
      rptr_bin  <= rptr_bin_next;
      rptr_gray <= rptr_bin_next ^ (rptr_bin_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < PTR_WIDTH; bit_index++) begin : g_wptr_sync
    sync_2ff u_sync (
      .clk   (rclk),
      .rst_n (1'b1),
      .d     (wptr_gray[bit_index]),
      .q     (wptr_gray_sync[bit_index])
    );
  end

endmodule
