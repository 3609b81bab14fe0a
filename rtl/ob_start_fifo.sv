// ----------------------------------------------------------------------------
// ob_start_fifo.sv  Frame-start word addresses, four entries
// ----------------------------------------------------------------------------
module ob_start_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [10:0] push_addr,
  input  logic        pop,
  output logic [10:0] head_addr,
  output logic        empty,
  output logic        full
);

  logic [3:0][10:0] entry;
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
    end
  end

  // Storage, one clock gate per entry
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic clk_entry;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (push && write_ptr[1:0] == 2'(index)),
      .test_en (scan_en),
      .gclk    (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry[index] <= push_addr;
    end
  end

  assign head_addr = entry[read_ptr[1:0]];
  assign empty     = (write_ptr == read_ptr);
  assign full      = (write_ptr == {~read_ptr[2], read_ptr[1:0]});

endmodule
