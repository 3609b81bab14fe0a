rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/plheader_pattern.sv
rtl/cr_sine.sv
rtl/cr_rotator.sv
rtl/cr_cordic.sv
rtl/cr_divider.sv
rtl/cr_write.sv
rtl/cr_estimator.sv
rtl/cr_record_fifo.sv
rtl/cr_reader.sv
rtl/carrier_recovery.sv
tb/models/sram_macro_model.sv
tb/models/clock_gate_cell_model.sv
tests/unit/carrier_recovery_tb.sv
