# ----------------------------------------------------------------------------
# eco.tcl  Timing repair of the routed database
# ----------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(FLOW_DIR)/route.odb

# Settings of the layout tool's own, where the tool set gives them
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source flow/padding.tcl

set block  [ord::get_db_block]
set eco    $::env(FLOW_DIR)/eco
set report $::env(FLOW_DIR)/reports
file mkdir $eco $report

# Extract each corner with its own rules and time on the result
proc extract_corners {stem} {
    foreach {corner rules} $::env(EXTRACTION_RULES) {
        extract_parasitics -ext_model_file $rules
        write_spef ${stem}_$corner.spef
    }
    foreach {corner rules} $::env(EXTRACTION_RULES) {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

proc figures {} {
    set values [dict create \
        setup_ss [worst_slack -max -corner ss] \
        tns_ss   [total_negative_slack -max -corner ss] \
        hold_ss  [worst_slack -min -corner ss] \
        hold_ff  [worst_slack -min -corner ff]]
    dict set values worst [expr {min([dict get $values setup_ss], [dict get $values hold_ss], \
                                      [dict get $values hold_ff])}]
    return $values
}

proc show {label values} {
    puts [format "eco: %-6s setup WNS %.3f TNS %.2f at ss, hold WNS %.3f at ss, %.3f at ff" $label \
              [dict get $values setup_ss] [dict get $values tns_ss] \
              [dict get $values hold_ss] [dict get $values hold_ff]]
}

# ============================================================================
# Routed timing
# ============================================================================

extract_corners $eco/routed
set before [figures]
show routed $before

set cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental

# Upper dsp_clk tree evened out on the routed clock nets
set routed_delays 0
if {$::env(CLOCK_UPPER) ne ""} {
    source flow/clock_balance_routed.tcl
}

# Setup is repaired by sizing alone: a new buffer's wires are only estimated
# here and are routed later around the wires in place, which can lose more
# than the estimate gained, while sizing keeps the wires where they are
# (Release 1.9: carrier loop through converter stops, section 2).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffering
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)

# Hold repair keeps no slew margin, so a hold buffer on a long net can end
# over the limit at ss. Repair again with the margin after it.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Only new and resized cells are legalized, so that the rest of the routing
# stays where it is
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net on a new, resized or moved cell are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $report/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
source flow/antenna_margin.tcl
keep_antenna_margin $report/eco_drc.rpt
check_antennas -report_file $report/eco_antenna.rpt
set markers [detailed_route_num_drvs]

# ============================================================================
# Result
# ============================================================================

extract_corners $eco/repaired
set after [figures]
show routed $before
show eco    $after
puts "eco: $markers router violations"

# The repaired database goes on only if it is clean, and either has the clock
# taps evened out or mends a routed database that misses setup or hold: the
# wires that it routes again are only estimated in its repair, so it loses
# setup slack that a routed database in hand has
if {$markers == 0 && ($routed_delays > 0
                      || ([dict get $before worst] < 0
                          && [dict get $after worst] > [dict get $before worst] + 0.001))} {
    write_db  $::env(FLOW_DIR)/eco.odb
    write_def $::env(FLOW_DIR)/eco.def
    puts "eco: repaired database kept"
} else {
    file copy -force $::env(FLOW_DIR)/route.odb $::env(FLOW_DIR)/eco.odb
    file copy -force $::env(FLOW_DIR)/route.def $::env(FLOW_DIR)/eco.def
    puts "eco: no gain, routed database kept"
}
