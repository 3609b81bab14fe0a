# ----------------------------------------------------------------------------
# antenna_margin.tcl  Antenna margin on detailed routes
# ----------------------------------------------------------------------------
# The detailed router cures antenna violations only up to the rule itself,
# and the bridges that it adds leave nets just under the limit. The rule is
# judged here on the LEF's figures and the routed wires; a check on the drawn
# GDS, which merges the shapes and counts the via pads, can read about 2% more
# on the same net. The routed nets are therefore repaired again to keep
# ROUTED_ANTENNA_MARGIN percent below the rule, and routed once more. The
# caller's check_antennas then judges the result against the rule itself.
#
# Sourced by route.tcl and eco.tcl after their detailed route.

proc keep_antenna_margin {drc_report} {
    set margin $::env(ROUTED_ANTENNA_MARGIN)
    repair_antennas $::env(DIODE_CELL) -ratio_margin $margin
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    set markers [detailed_route_num_drvs]
    puts "antenna_margin: routed again after repair at a margin of $margin%, $markers router violations"
}
