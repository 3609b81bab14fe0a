# ----------------------------------------------------------------------------
# final.tcl  Fill, checks and hand-off views of the routed block
# ----------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(FINAL_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set final   $::env(FLOW_DIR)/final
set handoff $::env(FLOW_DIR)/handoff
set report  $::env(FLOW_DIR)/reports
file mkdir $final $handoff $report

# ============================================================================
# Fill and checks
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $report/final_placement.rpt

# The database and DEF are written before extraction, which drops the
# router's patches
write_db  $::env(FLOW_DIR)/final.odb
write_def $final/heze_demod.def

drt::check_drc -output_file $report/final_drc.rpt
check_antennas -report_file $report/final_antenna.rpt
report_design_area

# ============================================================================
# Netlists
# ============================================================================

write_verilog $handoff/heze_demod.v
write_verilog -include_pwr_gnd $handoff/heze_demod_pwr.v

# ============================================================================
# Parasitics per corner
# ============================================================================

# The kit's rules derived from calibre: max RC at ss, min RC at ff
foreach {corner rules} $::env(EXTRACTION_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $handoff/heze_demod_$corner.spef
}
