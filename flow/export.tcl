# ----------------------------------------------------------------------------
# export.tcl  Final database and 100 MHz functional constraints
# ----------------------------------------------------------------------------

set_thread_count $::env(PNR_THREADS)
define_corners ss ff
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ff $::env(FAST_LIB)
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ff $::env(SRAM_LIB)

# ============================================================================
# Database
# ============================================================================

# The layout tool writes a newer database schema than OpenROAD reads, so the
# database that sign-off opens is rebuilt from the final DEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_DIR)/final/heze_demod.def
write_db $::env(FLOW_DIR)/final/heze_demod.odb

# ============================================================================
# Constraints of the 100 MHz grade
# ============================================================================

# The port budgets source installed procedures that pick each budget's
# reference register from the clock arrivals. They are read here on the
# extracted parasitics of both corners, and write_sdc keeps only the plain
# commands that result, so the hand-off SDC sources nothing.
set handoff $::env(FLOW_DIR)/handoff
foreach corner {ss ff} {
    read_spef -corner $corner $handoff/heze_demod_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_100)
write_sdc -no_timestamp $handoff/heze_demod_func.sdc

