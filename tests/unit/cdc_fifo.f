tb/models/clock_gate_cell_model.sv
rtl/clock_gate.sv
tests/unit/cdc_fifo_tb.sv
rtl/cdc_fifo.sv
rtl/sync_2ff.sv
