rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/ob_pack.sv
rtl/ob_start_fifo.sv
rtl/ob_queue.sv
rtl/output_buffer.sv
tb/models/sram_macro_model.sv
tb/models/clock_gate_cell_model.sv
tests/unit/output_buffer_tb.sv
