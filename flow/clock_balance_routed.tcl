# ----------------------------------------------------------------------------
# clock_balance_routed.tcl  Upper dsp_clk taps evened out on routed nets
# ----------------------------------------------------------------------------

# Runs in the ECO session on the extracted parasitics, after the incremental
# global route has started, so that the repair's legalization and routing
# take the new cells along

source flow/clock_branches.tcl

set balance_block [ord::get_db_block]
set clock_name    [get_name [get_clocks $::env(CLOCK_UPPER)]]
lassign [upper_stop_gate $::env(CLOCK_UPPER)] port_net stop_gate

set tap_cells {}
foreach inst [$balance_block getInsts] {
    if {[string match ${clock_name}_tap_* [$inst getName]]} {
        lappend tap_cells $inst
    }
}

# Delay cells that bring a mean nearest to the aim without passing it by
# more than a third of a cell
proc routed_count {aim mean} {
    if {$aim - $mean < $::env(CLOCK_ROUTED_STEP)} {
        return 0
    }
    return [expr {int(floor(($aim - $mean) / $::env(CLOCK_DELAY_TIME) + 0.3))}]
}

# ============================================================================
# Branches below the taps
# ============================================================================

# The builder mixes one and two buffer stages below a tap, and a part of a
# tap one stage short came out 0.3 ns early. Each load on a tap's output
# net is therefore a branch of its own here, and each buffer of the ungated
# branch next to the stop gate too.
set tap_branches {}
foreach tap $tap_cells {
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set load [$iterm getInst]
        if {[balance_repeater $load] || [balance_gate $load]} {
            set pins [balance_sinks $load]
        } else {
            set pins [list [get_pins [$load getName]/[[$iterm getMTerm] getName]]]
        }
        if {[llength $pins]} {
            dict set tap_branches $tap $iterm $pins
        }
    }
}
set free_branches [balance_branches {} $stop_gate]

set means {}
dict for {tap branches} $tap_branches {
    dict set means $tap [balance_means $clock_name $branches]
}
set free_means [balance_means $clock_name $free_branches]
set all_means  [concat {*}[lmap tap [dict keys $means] {dict values [dict get $means $tap]}] \
                    [dict values $free_means]]
set sorted     [lsort -real $all_means]
set aim        [lindex $sorted end]

# ============================================================================
# Delay cells
# ============================================================================

# A tap gets the cells that bring its latest branch to the aim, and each of
# its branches the cells that bring it the rest of the way. The placement
# estimate of the clock tree stage missed the routed trunks, so this is the
# balance that counts.
set routed_delays 0
set expected      {}
dict for {tap branches} $means {
    set latest [tcl::mathfunc::max {*}[dict values $branches]]
    set count  [routed_count $aim $latest]
    for {set index 0} {$index < $count} {incr index} {
        [balance_delay [$tap findITerm A] ${clock_name}_routed_delay_$routed_delays] setDoNotTouch 1
        incr routed_delays
    }
    dict for {iterm mean} $branches {
        set mean  [expr {$mean + $count * $::env(CLOCK_DELAY_TIME)}]
        set extra [routed_count $aim $mean]
        for {set index 0} {$index < $extra} {incr index} {
            [balance_delay $iterm ${clock_name}_routed_delay_$routed_delays] setDoNotTouch 1
            incr routed_delays
        }
        lappend expected [expr {$mean + $extra * $::env(CLOCK_DELAY_TIME)}]
    }
}
dict for {iterm mean} $free_means {
    set count [routed_count $aim $mean]
    for {set index 0} {$index < $count} {incr index} {
        [balance_delay $iterm ${clock_name}_routed_delay_$routed_delays] setDoNotTouch 1
        incr routed_delays
    }
    lappend expected [expr {$mean + $count * $::env(CLOCK_DELAY_TIME)}]
}
set expected [lsort -real $expected]
puts [format "clock_balance_routed: %d branches below %d taps, means %.3f to %.3f ns, %d delay cells, expected %.3f to %.3f ns" \
          [llength $all_means] [dict size $means] [lindex $sorted 0] $aim $routed_delays \
          [lindex $expected 0] [lindex $expected end]]
