# ----------------------------------------------------------------------------
# export_mode.tcl  Stand-alone constraints of one mode or grade
# ----------------------------------------------------------------------------

# A session for each SDC, because the timer keeps the port budgets of the
# first SDC that it reads and cannot replace them in a second mode
set_thread_count $::env(PNR_THREADS)
define_corners ss ff
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ff $::env(FAST_LIB)
read_liberty -corner ss $::env(SRAM_LIB)
read_liberty -corner ff $::env(SRAM_LIB)
read_db $::env(FLOW_DIR)/final/heze_demod.odb

set handoff $::env(FLOW_DIR)/handoff
foreach corner {ss ff} {
    read_spef -corner $corner $handoff/heze_demod_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(EXPORT_SDC)
write_sdc -no_timestamp $handoff/heze_demod_$::env(EXPORT_NAME).sdc
