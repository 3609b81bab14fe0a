rtl/eq_constellation.sv
rtl/eq_slicer.sv
rtl/eq_phase.sv
rtl/eq_tap.sv
rtl/equalizer.sv
rtl/clock_gate.sv
tb/models/clock_gate_cell_model.sv
tests/unit/equalizer_tb.sv
