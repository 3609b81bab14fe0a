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
# Netlist and abstract
# ============================================================================

write_verilog $handoff/heze_demod.v
write_abstract_lef -bloat_occupied_layers $handoff/heze_demod.lef

# ============================================================================
# Parasitics per corner
# ============================================================================

# The kit's rules derived from calibre: max RC at ss, min RC at ff
foreach {corner rules} $::env(EXTRACTION_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $handoff/heze_demod_$corner.spef
}
foreach {corner rules} $::env(EXTRACTION_RULES) {
    read_spef -corner $corner $handoff/heze_demod_$corner.spef
}

foreach corner {ss ff} {
    puts [format "final: %s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" $corner \
              [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
              [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report/final_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $report/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner ff > $report/final_hold_ff.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner ss > $report/final_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/final_drv.rpt
report_check_types -recovery -removal -violators > $report/final_reset.rpt
report_clock_skew -setup > $report/final_skew.rpt
report_clock_skew -hold >> $report/final_skew.rpt
