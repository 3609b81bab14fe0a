# ----------------------------------------------------------------------------
# export.tcl  Final database in OpenROAD's own schema
# ----------------------------------------------------------------------------

# The layout tool writes a newer database schema than OpenROAD reads, so the
# database that sign-off opens is rebuilt from the final DEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/final/heze_demod.def
write_db $::env(FLOW_DIR)/final/heze_demod.odb
