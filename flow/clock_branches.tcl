# ----------------------------------------------------------------------------
# clock_branches.tcl  Branches of the upper dsp_clk tree and delay cells
# ----------------------------------------------------------------------------

proc balance_repeater {inst} {
    return [regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate)} [[$inst getMaster] getName]]
}

proc balance_gate {inst} {
    return [regexp {__sdlclkp_} [[$inst getMaster] getName]]
}

# Port net of a clock and the one clock gate nearest the port. After the
# tree builder, buffers stand between them.
proc upper_stop_gate {clock} {
    set block  [ord::get_db_block]
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set net    [[$block findBTerm [get_full_name $source]] getNet]
    set front  [list $net]
    set gates  {}
    while {[llength $front] && ![llength $gates]} {
        set next {}
        foreach feed $front {
            foreach iterm [$feed getITerms] {
                set load [$iterm getInst]
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[balance_gate $load] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend gates $load
                } elseif {[balance_repeater $load]} {
                    foreach out [$load getITerms] {
                        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    if {[llength $gates] != 1} {
        error "clock_branches: $clock reaches [llength $gates] clock gates nearest its port, not one"
    }
    return [list $net [lindex $gates 0]]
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

# Each tap is a branch, and so is each buffer of the ungated branch next to
# the stop gate. The result maps the input of a branch to its sinks.
proc balance_branches {tap_cells stop_gate} {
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
    return $branch_sinks
}

# Mean of early and late arrival of the clock's rising edge at ss
proc balance_arrival {clock pin} {
    with_output_to_variable text {report_arrival -scene ss -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock_branches: no arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Mean arrival of each branch
proc balance_means {clock branch_sinks} {
    set means {}
    dict for {iterm pins} $branch_sinks {
        set times [lmap pin $pins {balance_arrival $clock $pin}]
        dict set means $iterm [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

# A delay cell in front of the input of a branch, beside the branch's cell
proc balance_delay {iterm name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
    set load   [$iterm getInst]
    set feed   [$iterm getNet]
    set fixed  [list [$load isDoNotTouch] [$feed isDoNotTouch]]
    set cell   [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_net]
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
    return $cell
}
