# ----------------------------------------------------------------------------
# check_clocks.tcl  Insertion, skew and port-register spread per clock
# ----------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Extracted parasitics where the stage wrote them, else an estimate
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach {corner spef} $::env(CHECK_SPEF) {
        read_spef -corner $corner $spef
    }
    set source "extracted"
} else {
    estimate_parasitics -placement
    set source "estimated from placement"
}

set insertion_limits $::env(CLOCK_INSERTION_MAX)
set skew_limit       $::env(CLOCK_SKEW_MAX)
set spread_limit     $::env(PORT_SPREAD_MAX)
set corners          [lmap scene [sta::scenes] { $scene name }]
set fails            0

# ============================================================================
# Sinks
# ============================================================================

# Rising-edge registers of each clock, and the SRAM clock pins, which the
# tree reaches like any register
set sinks {}
foreach clock [dict keys $insertion_limits] {
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        dict set sinks $clock [get_full_name [$pin instance]] $pin
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [get_pins "[$inst getName]/clk0"]
    foreach clock [dict keys $insertion_limits] {
        with_output_to_variable text {report_arrival -scene [lindex $corners 0] $pin}
        if {[string first "($clock ^)" $text] >= 0} {
            dict set sinks $clock [$inst getName] $pin
        }
    }
}

# Early and late arrival of the rising edge at a pin, in ns
proc arrival {clock corner pin} {
    with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "check_clocks: no arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

# ============================================================================
# Port registers
# ============================================================================

# A port is clocked when its path starts or ends on a clock. Resets, test
# ports and the bounded scan outputs have none and are left out.
set port_registers {}
foreach port [all_inputs -no_clocks] {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 400 -endpoint_path_count 1] {
        set clock [get_property $path startpoint_clock]
        if {$clock eq ""} {
            continue
        }
        dict set port_registers [get_name $clock] [get_full_name [[get_property $path endpoint] instance]] 1
    }
}
foreach port [all_outputs] {
    foreach path [find_timing_paths -to $port -path_delay max -group_path_count 400 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {$clock eq "" || [get_property $path startpoint_clock] eq ""} {
            continue
        }
        dict set port_registers [get_name $clock] [get_full_name [[get_property $path startpoint] instance]] 1
    }
}

# ============================================================================
# Figures
# ============================================================================

puts "check_clocks: [[ord::get_db_block] getName], parasitics $source"
puts ""
puts [format "%-8s %-6s %6s %9s %7s %7s %7s %9s %6s %7s  %s" \
          Clock Corner Sinks Insertion Limit Skew Limit "Port regs" Spread Limit Result]
puts [string repeat - 98]

dict for {clock limit} $insertion_limits {
    if {![dict exists $sinks $clock]} {
        puts [format "%-8s no sinks" $clock]
        incr fails
        continue
    }
    foreach corner $corners {
        set latest   -1e9
        set earliest 1e9
        set middles  {}
        dict for {inst pin} [dict get $sinks $clock] {
            lassign [arrival $clock $corner $pin] early late
            set middle [expr {($early + $late) / 2}]
            dict set middles $inst $middle
            set latest   [expr {max($latest, $late)}]
            set earliest [expr {min($earliest, $middle)}]
        }
        set skew [expr {[tcl::mathfunc::max {*}[dict values $middles]] - $earliest}]

        set spread 0.0
        set count  0
        if {[dict exists $port_registers $clock]} {
            set times [lmap inst [dict keys [dict get $port_registers $clock]] {
                if {![dict exists $middles $inst]} { continue }
                dict get $middles $inst
            }]
            set count [llength $times]
            set mean  [expr {[tcl::mathop::+ {*}$times] / $count}]
            foreach time $times {
                set spread [expr {max($spread, abs($time - $mean))}]
            }
        }

        set misses {}
        if {$latest > $limit} {
            lappend misses insertion
        }
        if {$skew > $skew_limit} {
            lappend misses skew
        }
        if {$spread > $spread_limit} {
            lappend misses "port spread"
        }
        set result [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "pass"}]
        if {[llength $misses]} {
            incr fails
        }
        puts [format "%-8s %-6s %6d %9.3f %7.3f %7.3f %7.3f %9d %6.3f %7.3f  %s" \
                  $clock $corner [dict size [dict get $sinks $clock]] $latest $limit \
                  $skew $skew_limit $count $spread $spread_limit $result]
    }
}

puts ""
if {$fails} {
    puts "check_clocks: FAIL, $fails rows miss a limit"
    exit 1
}
puts "check_clocks: PASS"
