# ----------------------------------------------------------------------------
# read_handoff.tcl  Hand-off timing views read back, one mode and corner
# ----------------------------------------------------------------------------

set handoff $::env(HANDOFF)
set mode    $::env(READ_MODE)
set corner  $::env(READ_CORNER)
set top     heze_demod

foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
read_verilog $handoff/$top.v
link_design $top

read_sdc $handoff/${top}_$mode.sdc
read_spef $handoff/${top}_$corner.spef

# ============================================================================
# Annotation
# ============================================================================

# Drivers without parasitics are listed by the library pin that drives, and
# counted apart where their net has a load
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "read_handoff: annotation report not understood"
}
set loaded 0
set kinds {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins $name]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    regsub {\[\d+\]$} [get_property $pin lib_pin_name] {[*]} port
    dict incr kinds $cell/$port
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
    }
}
puts "read_handoff: unannotated drivers by pin, $loaded with a load"
dict for {kind count} $kinds {
    puts [format "  %-48s %5d" $kind $count]
}

# ============================================================================
# Slack
# ============================================================================

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "read_handoff: %s %s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f, unannotated %d (%d loaded)" \
          $mode $corner $setup [total_negative_slack -max] $hold [total_negative_slack -min] $unannotated $loaded]

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
