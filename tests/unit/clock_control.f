tests/unit/clock_control_tb.sv
rtl/clock_control.sv
rtl/cdc_fifo.sv
rtl/adc_capture.sv
rtl/decoder_link.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
tb/models/clock_gate_cell_model.sv
