rtl/tr_window.sv
rtl/tr_farrow.sv
rtl/tr_gardner.sv
rtl/tr_loop_filter.sv
rtl/timing_recovery.sv
rtl/clock_gate.sv
tb/models/clock_gate_cell_model.sv
tests/unit/timing_recovery_tb.sv
