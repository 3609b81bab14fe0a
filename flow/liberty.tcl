# ----------------------------------------------------------------------------
# liberty.tcl  Timing model of the block at one corner
# ----------------------------------------------------------------------------

# One corner a session, because a session with both gives the fast model the
# slow clock-to-output delays
set corner $::env(MODEL_CORNER)
set_thread_count $::env(PNR_THREADS)
read_liberty $::env(MODEL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(FLOW_DIR)/final.odb

# The hand-off constraints without the driving cells, which name the slow
# library
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/final/model.sdc
read_spef $::env(FLOW_DIR)/handoff/heze_demod_$corner.spef

write_timing_model -library_name heze_demod_$corner -cell_name heze_demod \
    $::env(FLOW_DIR)/handoff/heze_demod_$corner.lib
