# ----------------------------------------------------------------------------
# sram_views.tcl  Run-time copies of the SRAM Liberty and LEF
# ----------------------------------------------------------------------------
# Usage: tclsh flow/sram_views.tcl LIB_IN LEF_IN OUT_DIR

lassign $argv lib_in lef_in out_dir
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

# Liberty without the 0.04 ns pin limit
# No cell meets that limit at the slow corner, and repair stops on it. The
# constraints put a max transition on the same pins instead.
set lines {}
set dropped 0
foreach line [split [slurp $lib_in] \n] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    lappend lines $line
}
if {$dropped == 0} {
    error "no 0.04 ns max_transition found in $lib_in"
}
spill [file join $out_dir [file tail $lib_in]] [join $lines \n]

# LEF with a gate area on each input pin
# The shipped LEF has no antenna values, so the router would not protect the
# nets into the macro.
set lines {}
set added 0
foreach line [split [slurp $lef_in] \n] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lines "      ANTENNAGATEAREA 0.06 ;"
        incr added
    }
}
if {$added == 0} {
    error "no input pin found in $lef_in"
}
spill [file join $out_dir [file tail $lef_in]] [join $lines \n]

puts "sram_views: $dropped pin limits dropped, $added input pins given a gate area"
