# ----------------------------------------------------------------------------
# clock_levels.tcl  Clock tree stages and buffer counts per clock
# ----------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach {corner spef} $::env(CHECK_SPEF) {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]

proc is_repeater {master} {
    return [regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate)[^_]*_} [$master getName]]
}

proc is_gate {master} {
    return [regexp {__(sdlclkp|dlclkp)_} [$master getName]]
}

# Early and late arrival of the rising edge at ss
proc arrival {clock pin} {
    with_output_to_variable text {report_arrival -scene ss -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock_levels: no arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Buffers and gates from a sink's clock pin back to the port
proc stages {iterm} {
    set buffers 0
    set gates   0
    set net     [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [$driver getMaster]
        if {[is_gate $master]} {
            incr gates
            set net [[$driver findITerm CLK] getNet]
        } else {
            incr buffers
            set net [[$driver findITerm A] getNet]
        }
    }
    return [list $buffers $gates]
}

puts [format "%-8s %-9s %9s %8s %6s  %s" Clock Path "Time (ns)" Buffers Gates Sink]
puts [string repeat - 90]
foreach clock [dict keys $::env(CLOCK_INSERTION_MAX)] {
    set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins "[$inst getName]/clk0"]
            with_output_to_variable text {report_arrival -scene ss $pin}
            if {[string first "($clock ^)" $text] >= 0} {
                lappend pins $pin
            }
        }
    }
    set latest   {-1e9 ""}
    set earliest {1e9 ""}
    foreach pin $pins {
        lassign [arrival $clock $pin] early late
        if {$late > [lindex $latest 0]} {
            set latest [list $late $pin]
        }
        if {$early < [lindex $earliest 0]} {
            set earliest [list $early $pin]
        }
    }
    foreach {name item} [list latest $latest earliest $earliest] {
        lassign $item time pin
        set iterm [$block findITerm [get_full_name $pin]]
        lassign [stages $iterm] buffers gates
        puts [format "%-8s %-9s %9.3f %8d %6d  %s" $clock $name $time $buffers $gates [get_full_name $pin]]
    }

    # Buffers of the whole tree, from the port through buffers and gates
    set port  [lindex [get_property [get_clocks $clock] sources] 0]
    set front [list [[$block findBTerm [get_full_name $port]] getNet]]
    set count 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm getIoType] ne "INPUT" || !([is_repeater $master] || [is_gate $master])} {
                    continue
                }
                if {[is_repeater $master]} {
                    incr count
                }
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    puts [format "%-8s %-9s %9s %8d" $clock buffers "" $count]
}
