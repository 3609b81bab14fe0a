# ----------------------------------------------------------------------------
# cell_views.tcl  Run-time copy of the standard-cell LEF with true antenna areas
# ----------------------------------------------------------------------------
# Usage: tclsh flow/cell_views.tcl LEF_IN OUT_DIR
#
# The kit's LEF gives the antenna diode's pin an ANTENNAGATEAREA equal to its
# ANTENNADIFFAREA (0.4347 um2). The diode has no gate. The layout tool's
# antenna check and repair add that figure to the gate area that they divide
# the metal area by, so a net into one small gate reads about four times
# under its true ratio once a diode is on it, and a repair that adds one
# diode passes nets that break the rule in the GDS. The copy drops the gate
# area of every pin of an antenna cell (CLASS CORE ANTENNACELL) and keeps its
# diffusion area.
#
# Every other input pin keeps its own gate area. An input pin of any cell
# that has none gets 0.06 um2, as the SRAM view does, so that no gate goes
# unprotected; the kit's LEF has none such, and the count is printed.

lassign $argv lef_in out_dir
file mkdir $out_dir

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Pass 1: antenna cells, and input pins without a gate area
set macro ""
set pin ""
set antenna_cells {}
set gateless {}
foreach line [split [slurp $lef_in] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
    } elseif {[regexp {^\s*CLASS\s+CORE\s+ANTENNACELL\s*;} $line]} {
        lappend antenna_cells $macro
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set input 0
        set gate 0
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        set input 1
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
        set gate 1
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> end_name] && $end_name eq $pin} {
        if {$input && !$gate} {
            lappend gateless "$macro/$pin"
        }
        set pin ""
    }
}
if {[llength $antenna_cells] == 0} {
    error "cell_views: no antenna cell (CLASS CORE ANTENNACELL) in $lef_in"
}

# Pass 2: the copy
set lines {}
set macro ""
set pin ""
set dropped 0
set added 0
foreach line [split [slurp $lef_in] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> end_name] && $end_name eq $pin} {
        set pin ""
    }
    if {$macro in $antenna_cells && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
        incr dropped
        continue
    }
    lappend lines $line
    if {$pin ne "" && "$macro/$pin" in $gateless && $macro ni $antenna_cells
        && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lines "    ANTENNAGATEAREA 0.06 ;"
        incr added
    }
}
if {$dropped == 0} {
    error "cell_views: the antenna cells [join $antenna_cells {, }] carry no ANTENNAGATEAREA in $lef_in"
}
spill [file join $out_dir [file tail $lef_in]] [join $lines \n]

puts "cell_views: gate area dropped from $dropped pins of [llength $antenna_cells] antenna cells ([join $antenna_cells {, }]), $added input pins given 0.06"
