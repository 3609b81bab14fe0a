# ----------------------------------------------------------------------------
# route.tcl  Global route, antennas, repair and detailed route
# ----------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(FLOW_DIR)/cts.odb

# Settings of the layout tool's own, where the tool set gives them
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source flow/padding.tcl

set report $::env(FLOW_DIR)/reports
file mkdir $report

# ============================================================================
# Global route
# ============================================================================

# Less capacity on the lower layers, which the pins and rails crowd, so that
# detailed routing finds room where the global route put the wires
foreach {layer share} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $share
}

# Without -allow_congestion an overflow stops the stage here
global_route -verbose -congestion_report_file $report/route_congestion.rpt

# ============================================================================
# Timing repair on global routes
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)

# Hold repair keeps no slew margin, so a hold buffer on a long net can end
# over the limit at ss. Repair again with the margin after it.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $report/route_congestion.rpt

# ============================================================================
# Antennas
# ============================================================================

# The SRAM view carries a gate area on each input, so nets into the macros
# are protected too
global_route -start_incremental
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report/route_congestion.rpt

estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts [format "route: global, %s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" $corner \
              [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
              [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report/grt_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $report/grt_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/grt_drv.rpt

write_db  $::env(FLOW_DIR)/grt.odb
write_def $::env(FLOW_DIR)/grt.def

# Detailed routing starts only on a global route that nearly meets setup
set worst [worst_slack -max -corner ss]
if {$worst < $::env(ROUTE_WNS_FLOOR)} {
    error [format "route: setup WNS %.3f ns at global route, under %s ns; detailed routing not started" \
               $worst $::env(ROUTE_WNS_FLOOR)]
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $report/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
source flow/antenna_margin.tcl
keep_antenna_margin $report/route_drc.rpt
check_antennas -report_file $report/route_antenna.rpt

write_db  $::env(FLOW_DIR)/route.odb
write_def $::env(FLOW_DIR)/route.def
