rtl/plheader_pattern.sv
rtl/fs_frame_length.sv
rtl/fs_correlator.sv
rtl/fs_cordic.sv
rtl/frame_sync.sv
rtl/clock_gate.sv
tb/models/clock_gate_cell_model.sv
tests/unit/frame_sync_tb.sv
