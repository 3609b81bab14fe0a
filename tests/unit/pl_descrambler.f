rtl/fs_frame_length.sv
rtl/pl_descrambler.sv
rtl/clock_gate.sv
tb/models/clock_gate_cell_model.sv
tests/unit/pl_descrambler_tb.sv
