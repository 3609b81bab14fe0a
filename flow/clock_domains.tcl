# ----------------------------------------------------------------------------
# clock_domains.tcl  Clock port behind each register
# ----------------------------------------------------------------------------

set roots {}

# Clock domain of a net, traced back through clock gates and buffers to the
# clock port that drives it
proc clock_root {net} {
    if {[dict exists $::roots $net]} {
        return [dict get $::roots $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set input [$inst findITerm CLK]
            if {$input eq "NULL"} {
                set input [$inst findITerm A]
            }
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
            }
        }
    }
    dict set ::roots $net $root
    return $root
}

# Clock port of a flop, or empty
proc flop_domain {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return ""
    }
    return [clock_root [$clock_pin getNet]]
}
