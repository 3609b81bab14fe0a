rtl/eq_constellation.sv
rtl/eq_slicer.sv
rtl/eq_phase.sv
rtl/eq_tap.sv
rtl/equalizer.sv
tests/unit/equalizer_tb.sv
