tests/stop_restart/stop_restart_tb.sv
tb/models/sram_macro_model.sv
tb/models/clock_gate_cell_model.sv
