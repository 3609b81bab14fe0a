tests/unit/cdc_fifo_tb.sv
rtl/cdc_fifo.sv
rtl/sync_2ff.sv
