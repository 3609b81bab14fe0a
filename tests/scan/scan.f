tests/scan/scan_tb.sv
tb/models/sram_macro_model.sv
