// ----------------------------------------------------------------------------
// ob_queue.sv  Read-word queue ahead of the symbol FIFO
// ----------------------------------------------------------------------------
module ob_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [32:0] in_data,
  output logic [2:0]  count,
  output logic        out_valid,
  output logic [32:0] out_data,
  input  logic        out_ready
);

  logic [3:0][32:0] entry;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic        pop;

  assign pop = out_valid && out_ready;

  // Synchronous reset, because these flops drive the symbol FIFO push and an
  // asynchronous assertion mid-cycle would upset its pointer flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr  <= 2'd0;
      count     <= 3'd0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, in_valid} - {2'd0, pop};
    end
  end

  // Storage, one clock gate per entry
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic clk_entry;

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (in_valid && write_ptr == 2'(index)),
      .test_en (scan_en),
      .gclk    (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry[index] <= in_data;
    end
  end

  assign out_valid = (count != 3'd0);
  assign out_data  = entry[read_ptr];

endmodule
