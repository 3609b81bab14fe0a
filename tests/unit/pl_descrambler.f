rtl/fs_frame_length.sv
rtl/pl_descrambler.sv
tests/unit/pl_descrambler_tb.sv
