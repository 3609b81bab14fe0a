# ----------------------------------------------------------------------------
# pnr_settings.tcl  Layout tool settings of the repair stages
# ----------------------------------------------------------------------------

# The layout tool's setup repair weighs cell area against slack and stops
# where, at its own price, a step gains less than it costs. The die of this
# block is fixed by the floorplan and its rows are under 60% full, so cell
# area costs little: the price of speed is set within the range that the tool
# gives for that case (10 to 30).
set_opt_config -area_per_period 20
