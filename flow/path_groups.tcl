# ----------------------------------------------------------------------------
# path_groups.tcl  Routed slack by path group and unit, one mode and corner
# ----------------------------------------------------------------------------

set mode   $::env(GROUPS_MODE)
set corner $::env(GROUPS_CORNER)
set flow   $::env(GROUPS_FLOW_DIR)
set out    $::env(GROUPS_OUT)
file mkdir $out

set_thread_count $::env(GROUPS_THREADS)
read_liberty $::env(GROUPS_LIB)
read_liberty $::env(GROUPS_SRAM_LIB)
read_db $flow/final/heze_demod.odb
read_spef $flow/handoff/heze_demod_$corner.spef
read_sdc $flow/handoff/heze_demod_$mode.sdc

set dsp_period [get_property [get_clocks dsp_clk] period]
set crossings {}
foreach {from to} {
    adc_clk dsp_clk
    dsp_clk adc_clk
    dsp_clk dec_clk
    dsp_clk pclk
    dec_clk dsp_clk
    pclk    dsp_clk
} {
    lappend crossings $from $to ""
}
set report $out/groups

# ============================================================================
# Worst slack per path group
# ============================================================================

# Failing endpoints are counted below this many paths a group
set count_limit 100000

proc worst {delay group args} {
    set paths [find_timing_paths -path_delay $delay -path_group [list $group] -sort_by_slack \
                   -group_path_count $::count_limit -slack_max 0 {*}$args]
    set failing [llength $paths]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    if {$failing == 0} {
        set paths [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 {*}$args]
    }
    if {[llength $paths] == 0} {
        return [list "" 0 0.0]
    }
    return [list [get_property [lindex $paths 0] slack] $failing $total]
}

proc slack_text {slack} {
    if {$slack eq ""} {
        return "-"
    }
    return [format %.3f $slack]
}

set clocks {adc_clk dsp_clk dec_clk pclk}
set rows {}
foreach group [concat $clocks [list "path delay"]] {
    lassign [worst max $group] setup setup_failing setup_total
    lassign [worst min $group] hold hold_failing hold_total
    lappend rows [list $group $setup $setup_failing $setup_total $hold $hold_failing]
}
foreach {from to bound} $crossings {
    lassign [worst max "path delay" -from [get_clocks $from] -to [get_clocks $to]] setup setup_failing setup_total
    lappend rows [list "$from to $to" $setup $setup_failing $setup_total "" 0]
}
foreach clock $clocks {
    lassign [worst max asynchronous -to [get_clocks $clock]] setup setup_failing setup_total
    lassign [worst min asynchronous -to [get_clocks $clock]] hold hold_failing hold_total
    lappend rows [list "asynchronous $clock" $setup $setup_failing $setup_total $hold $hold_failing]
}

set channel [open ${report}_slack.rpt w]
puts $channel "mode $mode, corner $corner, dsp_clk period $dsp_period ns\n"
puts $channel [format "%-22s %10s %8s %10s %10s %8s" "Path group" "Setup" "Failing" "TNS" "Hold" "Failing"]
puts $channel [string repeat - 73]
foreach row $rows {
    lassign $row group setup setup_failing setup_total hold hold_failing
    puts $channel [format "%-22s %10s %8d %10.3f %10s %8d" $group [slack_text $setup] $setup_failing \
                       $setup_total [slack_text $hold] $hold_failing]
    puts [format "groups: %s %s dsp_clk %s, %s setup %s failing %d TNS %.3f, hold %s failing %d" \
              $mode $corner $dsp_period $group [slack_text $setup] $setup_failing $setup_total \
              [slack_text $hold] $hold_failing]
}
puts $channel "\nThe crossings are the dsp_clk part of the group path delay, under their bounds and without hold."
puts $channel "Recovery and removal are the group asynchronous, split by capture clock."
close $channel

report_check_types -min_pulse_width -min_period -digits 3 > ${report}_pulse.rpt
report_check_types -min_pulse_width -min_period -violators -digits 3 >> ${report}_pulse.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 > ${report}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > ${report}_hold.rpt

# ============================================================================
# Worst dsp_clk setup paths
# ============================================================================

# Everything is read off the path ends before any pin is queried, because a
# pin query starts a new search that frees the path ends
set path_count 20
set paths {}
foreach path [find_timing_paths -path_delay max -path_group dsp_clk -sort_by_slack -group_path_count $path_count] {
    set points {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        lappend points [get_property $pin direction] [get_property $point arrival]
    }
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                       [get_full_name [get_property $path endpoint]] \
                       [get_full_name [get_property $path endpoint_clock_pin]] $points]
}

# Clock pin of the launching cell, none for a port. An SRAM has two, clk0 and
# clk1, each for the data port of its number.
proc launch_clock_pin {start} {
    if {[string first / $start] < 0} {
        return ""
    }
    set pin [get_pins $start]
    set clock_pins [get_pins -of_objects [$pin instance] -filter "is_register_clock==1"]
    if {[llength $clock_pins] > 1 && [regexp {([0-9]+)(\[[0-9]+\])?$} [get_property $pin lib_pin_name] -> port]} {
        set clock_pins [get_pins -of_objects [$pin instance] -filter "is_register_clock==1&&lib_pin_name==clk$port"]
    }
    return [lindex $clock_pins 0]
}

proc unit_of {name} {
    return [lindex [split $name .] 0]
}

report_checks -path_delay max -path_group dsp_clk -group_path_count $path_count -sort_by_slack \
    -format full_clock -fields {fanout cap} -digits 3 > ${report}_dsp_paths_full.rpt

# Clock edges, CRPR and setup time are read back from the full report, one
# path an endpoint. An SRAM launches its read data on the falling edge.
set channel [open ${report}_dsp_paths_full.rpt]
set full [read $channel]
close $channel
set checks {}
foreach block [lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$full"] \x01] 1 end] {
    regexp {Endpoint: (\S+)} $block -> instance
    lassign {rising rising 0.0 0.0} launch_edge capture_edge crpr setup
    regexp {^\S+\s+\((rising|falling) edge} $block -> launch_edge
    regexp {Endpoint: \S+\s+\((rising|falling) edge} $block -> capture_edge
    regexp -line {^\s+(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $block -> crpr
    regexp -line {^\s+(-?[0-9.]+)\s+\S+\s+library setup time} $block -> setup
    dict set checks $instance [list $launch_edge $capture_edge $crpr $setup]
}

# Arrival of an edge at a clock pin, and the same less the edge's own time
proc clock_arrival {pin delay edge} {
    set arrival [get_property $pin arrival_${delay}_[expr {$edge eq "falling" ? "fall" : "rise"}]]
    set offset [expr {$edge eq "falling" ? [get_property [get_clocks dsp_clk] period] / 2.0 : 0.0}]
    return [list $arrival [expr {$arrival - $offset}]]
}

set channel [open ${report}_dsp_paths.rpt w]
puts $channel "mode $mode, corner $corner, dsp_clk period $dsp_period ns, the $path_count worst dsp_clk setup endpoints"
puts $channel "Cells counts the cells after the launching register. Cell delay includes its clock to output."
puts $channel "Launch and capture are the clock arrivals at the two registers, less the edge's time, before CRPR."
puts $channel "Clock is launch less capture less CRPR, what the tree costs the path."
puts $channel "A path from a port starts at 0, and its cell delay holds the port's input delay.\n"
puts $channel [format "%3s %8s %5s %7s %7s %7s %7s %6s %6s %6s  %-18s %-18s %s" "#" "Slack" "Cells" "Cell" "Wire" \
                   "Launch" "Capture" "CRPR" "Clock" "Setup" "Start unit" "End unit" "Start point / end point"]
set index 0
foreach path $paths {
    lassign $path slack start end capture_pin points
    lassign {rising rising 0.0 0.0} launch_edge capture_edge crpr setup
    if {[dict exists $checks [file dirname $end]]} {
        lassign [dict get $checks [file dirname $end]] launch_edge capture_edge crpr setup
    }
    set launch_pin [launch_clock_pin $start]
    lassign {0.0 0.0} start_time launch
    if {$launch_pin ne ""} {
        lassign [clock_arrival $launch_pin max $launch_edge] start_time launch
    }
    lassign [clock_arrival [get_pins $capture_pin] min $capture_edge] capture_time capture
    set cell 0.0
    set wire 0.0
    set cells -1
    set previous $start_time
    foreach {direction arrival} $points {
        if {$direction eq "output"} {
            set cell [expr {$cell + $arrival - $previous}]
            incr cells
        } else {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
    }
    incr index
    puts $channel [format "%3d %8.3f %5d %7.3f %7.3f %7.3f %7.3f %6.3f %6.3f %6.3f  %-18s %-18s %s" $index $slack \
                       $cells $cell $wire $launch $capture $crpr [expr {$launch - $capture - $crpr}] [expr {-$setup}] \
                       [unit_of $start] [unit_of $end] $start]
    puts $channel [format "%104s %s" "" $end]
}
close $channel

# Failing dsp_clk endpoints by register, bit and generate indices left out
set blocks {}
foreach path [find_timing_paths -path_delay max -path_group dsp_clk -sort_by_slack \
                  -group_path_count $count_limit -slack_max 0] {
    set name [regsub -all {\[[0-9]+\]} [regsub {\$.*$} [file dirname [get_full_name [get_property $path endpoint]]] ""] ""]
    set slack [get_property $path slack]
    if {![dict exists $blocks $name]} {
        dict set blocks $name [list $slack 0]
    }
    lassign [dict get $blocks $name] least count
    dict set blocks $name [list [expr {min($least, $slack)}] [incr count]]
}
set channel [open ${report}_dsp_failing.rpt w]
puts $channel "mode $mode, corner $corner, dsp_clk period $dsp_period ns, failing dsp_clk setup endpoints by register\n"
puts $channel [format "%-50s %10s %10s" "Register" "Endpoints" "Worst"]
puts $channel [string repeat - 72]
foreach name [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::blocks $a] 0] < [lindex [dict get $::blocks $b] 0] ? -1 : 1}
}}} [dict keys $blocks]] {
    lassign [dict get $blocks $name] least count
    puts $channel [format "%-50s %10d %10.3f" $name $count $least]
}
close $channel

# ============================================================================
# dsp_clk reset release
# ============================================================================

set sources {}
set releases [find_timing_paths -path_delay max -path_group asynchronous -to [get_clocks dsp_clk] \
                  -sort_by_slack -group_path_count $count_limit]
foreach path $releases {
    set source [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![dict exists $sources $source]} {
        dict set sources $source [list $slack 0]
    }
    lassign [dict get $sources $source] least count
    dict set sources $source [list [expr {min($least, $slack)}] [incr count]]
}

set channel [open ${report}_reset.rpt w]
puts $channel "mode $mode, corner $corner, dsp_clk period $dsp_period ns, recovery of the dsp_clk reset pins by source\n"
puts $channel [format "%-50s %10s %10s" "Source" "Endpoints" "Recovery"]
puts $channel [string repeat - 72]
dict for {source figures} $sources {
    lassign $figures least count
    puts $channel [format "%-50s %10d %10.3f" $source $count $least]
    puts [format "groups: %s %s dsp_clk %s, reset release from %s, %d endpoints, recovery %.3f" \
              $mode $corner $dsp_period $source $count $least]
}
puts $channel ""
close $channel
report_checks -path_delay max -path_group asynchronous -to [get_clocks dsp_clk] -group_path_count 2 \
    -sort_by_slack -format full_clock -digits 3 >> ${report}_reset.rpt
report_checks -path_delay min -path_group asynchronous -to [get_clocks dsp_clk] -group_path_count 1 \
    -sort_by_slack -digits 3 >> ${report}_reset.rpt
