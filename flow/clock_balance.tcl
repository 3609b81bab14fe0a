# ----------------------------------------------------------------------------
# clock_balance.tcl  Taps of the upper dsp_clk tree evened out
# ----------------------------------------------------------------------------

# Runs after the tree builder, in the session of clock_trunk.tcl, whose taps
# and trunk it reads

source flow/clock_branches.tcl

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
# ss. The step is coarse because the trunks are only estimated here. The
# ECO stage evens the taps out again on the routed clock nets.
set branch_sinks [balance_branches $tap_cells $stop_gate]

set delays 0
for {set round 1} {$round <= $::env(CLOCK_DELAY_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set means  [balance_means $clock_name $branch_sinks]
    set sorted [lsort -real [dict values $means]]
    set aim    [lindex $sorted end]

    set added 0
    dict for {iterm mean} $means {
        if {$aim - $mean < $::env(CLOCK_DELAY_STEP)} {
            continue
        }
        lappend trunk_cells [balance_delay $iterm ${clock_name}_delay_$delays]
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
