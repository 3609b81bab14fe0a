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

# ============================================================================
# Branches
# ============================================================================

# The builder mixes one and two buffer stages below a tap, and parts of a
# tap one stage short came out 0.3 ns early. The branches here are therefore
# the loads two levels below each tap: the loads of the tap's net, and those
# of each buffer on it. Gate copies, registers and deeper buffers end a
# branch, and so does each buffer of the ungated branch next to the stop
# gate.
set children {}
set sinks    {}
set tops     {}

proc routed_loads {inst} {
    set loads {}
    foreach out [$inst getITerms] {
        if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc routed_sinks {iterm} {
    set load [$iterm getInst]
    if {[balance_repeater $load] || [balance_gate $load]} {
        return [balance_sinks $load]
    }
    return [list [get_pins [$load getName]/[[$iterm getMTerm] getName]]]
}

foreach inst [$balance_block getInsts] {
    if {![string match ${clock_name}_tap_* [$inst getName]]} {
        continue
    }
    set tap [$inst findITerm A]
    lappend tops $tap
    foreach first [routed_loads $inst] {
        dict lappend children $tap $first
        if {![balance_repeater [$first getInst]]} {
            dict set sinks $first [routed_sinks $first]
            continue
        }
        foreach second [routed_loads [$first getInst]] {
            dict lappend children $first $second
            dict set sinks $second [routed_sinks $second]
        }
    }
}
dict for {iterm pins} [balance_branches {} $stop_gate] {
    lappend tops $iterm
    dict set sinks $iterm $pins
}

set means {}
dict for {iterm pins} $sinks {
    if {[llength $pins]} {
        dict set means $iterm [list [tcl::mathop::+ {*}[lmap pin $pins {balance_arrival $clock_name $pin}]] [llength $pins]]
    }
}

# Skew at ss over the clock's rising-edge registers and the SRAM clock pins
# that it reaches, as the project's clock check measures it
set skew_times [lmap pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    balance_arrival $clock_name $pin
}]
foreach inst [$balance_block getInsts] {
    if {[[$inst getMaster] isBlock]
        && ![catch {balance_arrival $clock_name [get_pins [$inst getName]/clk0]} time]} {
        lappend skew_times $time
    }
}
set routed_skew [expr {[tcl::mathfunc::max {*}$skew_times] - [tcl::mathfunc::min {*}$skew_times]}]

# The aim is the branch mean below which CLOCK_ROUTED_SHARE of the sinks lie,
# so that a few late branches do not lift the whole tree
set total 0
set ranked {}
dict for {iterm figures} $means {
    lassign $figures sum count
    dict set means $iterm [expr {$sum / $count}]
    lappend ranked [list [expr {$sum / $count}] $count]
    incr total $count
}
set ranked [lsort -real -index 0 $ranked]
set passed 0
foreach item $ranked {
    incr passed [lindex $item 1]
    set aim [lindex $item 0]
    if {$passed >= $::env(CLOCK_ROUTED_SHARE) * $total} {
        break
    }
}

# ============================================================================
# Delay cells
# ============================================================================

# From the tap down, each input gets the delay cells that bring its latest
# branch nearest to the aim, at CLOCK_DELAY_TIME a cell, without passing it by
# more than a third of a cell. The placement estimate of the clock tree stage
# missed the routed trunks, so this is the balance that counts.
proc routed_latest {iterm} {
    if {[dict exists $::means $iterm]} {
        return [dict get $::means $iterm]
    }
    set latest -1e9
    if {[dict exists $::children $iterm]} {
        foreach child [dict get $::children $iterm] {
            set latest [expr {max($latest, [routed_latest $child])}]
        }
    }
    return $latest
}

proc routed_even {iterm offset} {
    set latest [routed_latest $iterm]
    if {$latest < -1e8} {
        return
    }
    set count 0
    if {$::aim - $latest - $offset >= $::env(CLOCK_ROUTED_STEP)} {
        set count [expr {int(floor(($::aim - $latest - $offset) / $::env(CLOCK_DELAY_TIME) + 0.3))}]
    }
    for {set index 0} {$index < $count} {incr index} {
        [balance_delay $iterm ${::clock_name}_routed_delay_${::routed_delays}] setDoNotTouch 1
        incr ::routed_delays
    }
    set offset [expr {$offset + $count * $::env(CLOCK_DELAY_TIME)}]
    if {[dict exists $::means $iterm]} {
        lappend ::expected [expr {[dict get $::means $iterm] + $offset}]
        return
    }
    foreach child [dict get $::children $iterm] {
        routed_even $child $offset
    }
}

# Each delay cell moves setup slack between the units before and after it,
# so the taps are evened out only where the routed tree misses the skew limit
set routed_delays 0
set expected      {}
if {$routed_skew > $::env(CLOCK_SKEW_MAX)} {
    foreach top $tops {
        routed_even $top 0.0
    }
} else {
    set expected [dict values $means]
}
set expected [lsort -real $expected]
puts [format "clock_balance_routed: skew %.3f ns (limit %.3f), %d branches, means %.3f to %.3f ns, aim %.3f, %d delay cells, expected %.3f to %.3f ns" \
          $routed_skew $::env(CLOCK_SKEW_MAX) [dict size $means] [lindex [lindex $ranked 0] 0] [lindex [lindex $ranked end] 0] $aim $routed_delays \
          [lindex $expected 0] [lindex $expected end]]
