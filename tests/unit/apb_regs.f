rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/apb_regs.sv
rtl/config_shadow.sv
rtl/clock_gate.sv
rtl/status_snapshot.sv
tb/models/clock_gate_cell_model.sv
tests/unit/apb_regs_tb.sv
