rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/apb_regs.sv
rtl/config_shadow.sv
rtl/status_snapshot.sv
tests/unit/apb_regs_tb.sv
