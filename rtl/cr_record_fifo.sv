// ----------------------------------------------------------------------------
// cr_record_fifo.sv  Segment records waiting for the reader
// ----------------------------------------------------------------------------
module cr_record_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_slot,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER:0]   write_ptr;
  logic [POINTER:0]   read_ptr;
  logic               full;

  assign empty = write_ptr == read_ptr;
  assign full  = write_ptr == {~read_ptr[POINTER], read_ptr[POINTER-1:0]};
  assign head  = entries[read_ptr[POINTER-1:0]];

  // A push into a full queue is dropped; records are at least 126 symbols apart.
  // Each entry is clocked in the push slots that address it. The push itself
  // is too deep a cone for a gate enable, so it stays as the flops' enable.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic clk_entry;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push_slot && write_ptr[POINTER-1:0] == POINTER'(entry)),
      .test_en (scan_en),
      .gclk    (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      if (push && !full) begin
        entries[entry] <= push_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (push && !full) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop && !empty) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

endmodule
