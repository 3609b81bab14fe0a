# ----------------------------------------------------------------------------
# clock_balance.tcl  Taps of the upper dsp_clk tree evened out
# ----------------------------------------------------------------------------

# Runs after the tree builder, in the session of clock_trunk.tcl, whose taps
# and trunk it reads

proc balance_repeater {inst} {
    return [regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate)} [[$inst getMaster] getName]]
}

proc balance_gate {inst} {
    return [regexp {__sdlclkp_} [[$inst getMaster] getName]]
}

# Register and SRAM clock pins behind a cell, through buffers and gate copies
proc balance_sinks {inst} {
    set front {}
    foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend front [$out getNet]
        }
    }
    set pins {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set load [$iterm getInst]
                if {[balance_repeater $load] || [balance_gate $load]} {
                    foreach out [$load getITerms] {
                        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                } else {
                    lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set front $next
    }
    return $pins
}

# Mean of early and late arrival of the clock's rising edge at ss
proc balance_arrival {pin} {
    with_output_to_variable text {report_arrival -scene ss -digits 4 $pin}
    if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock_balance: no arrival of $::clock_name at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set tap_cells [lmap item $taps {lindex $item 2}]

# ============================================================================
# Root buffers of the builder
# ============================================================================

# The builder may start a tree with a root buffer, which behind a tap is one
# more stage of about 0.4 ns at ss. Where the buffer is the tap's only load,
# its loads move onto the tap and the buffer goes.
set removed 0
foreach tap $tap_cells {
    set net   [[$tap findITerm X] getNet]
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} { continue }
        set iterm
    }]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![regexp {__clkbuf_} [[$buffer getMaster] getName]]} {
        continue
    }
    set inner [[$buffer findITerm X] getNet]
    foreach iterm [$inner getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm X] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inner
    incr removed
}
puts "clock_balance: $removed builder root buffers behind [llength $tap_cells] taps removed"

# ============================================================================
# Delay cells
# ============================================================================

# The builder balances the tree below each tap but not the taps against
# each other, and it balanced the registers that the stop gate does not gate
# against its own guess of the gated tree. Each tap, and each buffer of that
# ungated branch next to the stop gate, is a branch here. A branch whose
# sinks are reached CLOCK_DELAY_STEP or more before those of the latest
# branch, on the mean, gets a delay cell in front of it, about 0.17 ns at
# ss. Few cells are wanted: behind a long trunk, the stage from the root
# through a delay cell took up to 0.77 ns once routed, and taps balanced
# closely at this stage ended up to 0.5 ns apart.
set branches [lmap tap $tap_cells {$tap findITerm A}]
foreach iterm [[[$stop_gate findITerm CLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && $load ne $stop_gate && [balance_repeater $load]} {
        lappend branches $iterm
    }
}

set branch_sinks {}
foreach iterm $branches {
    set pins [balance_sinks [$iterm getInst]]
    if {[llength $pins]} {
        dict set branch_sinks $iterm $pins
    }
}

set delay_master [$trunk_db findMaster $::env(CLOCK_DELAY_CELL)]
set delays 0
for {set round 1} {$round <= $::env(CLOCK_DELAY_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {iterm pins} $branch_sinks {
        set times [lmap pin $pins {balance_arrival $pin}]
        dict set means $iterm [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set sorted [lsort -real [dict values $means]]
    set aim    [lindex $sorted end]

    set added 0
    dict for {iterm mean} $means {
        if {$aim - $mean < $::env(CLOCK_DELAY_STEP)} {
            continue
        }
        set load  [$iterm getInst]
        set feed  [$iterm getNet]
        set fixed [list [$load isDoNotTouch] [$feed isDoNotTouch]]
        set cell  [odb::dbInst_create $trunk_block $delay_master ${clock_name}_delay_$delays]
        set net   [odb::dbNet_create $trunk_block ${clock_name}_delay_net_$delays]
        $net setSigType CLOCK
        $load setDoNotTouch 0
        $feed setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        [$cell findITerm A] connect $feed
        [$cell findITerm X] connect $net
        $load setDoNotTouch [lindex $fixed 0]
        $feed setDoNotTouch [lindex $fixed 1]
        set box [$load getBBox]
        $cell setLocation [$box xMin] [$box yMax]
        $cell setPlacementStatus PLACED
        lappend trunk_cells $cell
        incr added
        incr delays
    }
    puts [format "clock_balance: round %d, %d branches, means %.3f to %.3f ns, aim %.3f, %d delay cells" \
              $round [dict size $means] [lindex $sorted 0] [lindex $sorted end] $aim $added]
    if {$added == 0} {
        break
    }
    detailed_placement
    foreach cell $trunk_cells {
        $cell setPlacementStatus FIRM
        $cell setDoNotTouch 1
    }
}

# The trunk and delay cells stay dont_touch for the repairs that follow. The
# trunk nets are released, so that antenna repair can reach them.
foreach net $trunk_nets {
    $net setDoNotTouch 0
}
foreach cell $trunk_cells {
    $cell setPlacementStatus PLACED
}
