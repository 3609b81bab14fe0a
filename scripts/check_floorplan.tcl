# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_DB)]} {
    set design $::env(CHECK_DB)
} else {
    set design $::env(FLOW_DIR)/place.odb
}
read_db $design

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set fails 0

proc fail {text} {
    puts "FAIL  $text"
    incr ::fails
}

proc pass {text} {
    puts "pass  $text"
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ============================================================================
# Utilization and outline
# ============================================================================

set core_area  [expr {double([$core dx]) * [$core dy]}]
set used_area  0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Fill and decap cells of the final layout are not logic
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $used_area / $core_area}]
set target $::env(CORE_UTILIZATION)
if {$utilization < $target - 2 || $utilization > $target + 6} {
    fail [format "utilization %.1f%%, target %s%% (placed: -2 to +6 points)" $utilization $target]
} else {
    pass [format "utilization %.1f%% with taps, scan and repair" $utilization]
}

set aspect [expr {double([$die dx]) / [$die dy]}]
if {$aspect < 1.0 / $::env(ASPECT_MAX) || $aspect > $::env(ASPECT_MAX)} {
    fail [format "aspect %.2f over %s" $aspect $::env(ASPECT_MAX)]
} else {
    pass [format "die %.1f x %.1f um, aspect %.2f" [microns [$die dx]] [microns [$die dy]] $aspect]
}

# ============================================================================
# Macros
# ============================================================================

if {[llength $macros] != 10} {
    fail "[llength $macros] macros, not 10"
}

# Free distance outward from one edge of a box, to the core edge or the
# nearest macro that faces it
proc clearance {box side} {
    set core $::core
    switch $side {
        west  { set free [expr {[$box xMin] - [$core xMin]}] }
        east  { set free [expr {[$core xMax] - [$box xMax]}] }
        south { set free [expr {[$box yMin] - [$core yMin]}] }
        north { set free [expr {[$core yMax] - [$box yMax]}] }
    }
    foreach other $::macros {
        set obox [$other getBBox]
        if {[$obox xMin] == [$box xMin] && [$obox yMin] == [$box yMin]} {
            continue
        }
        set overlap_x [expr {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]}]
        set overlap_y [expr {[$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]}]
        switch $side {
            west  { if {$overlap_y && [$obox xMax] <= [$box xMin]} { set free [expr {min($free, [$box xMin] - [$obox xMax])}] } }
            east  { if {$overlap_y && [$obox xMin] >= [$box xMax]} { set free [expr {min($free, [$obox xMin] - [$box xMax])}] } }
            south { if {$overlap_x && [$obox yMax] <= [$box yMin]} { set free [expr {min($free, [$box yMin] - [$obox yMax])}] } }
            north { if {$overlap_x && [$obox yMin] >= [$box yMax]} { set free [expr {min($free, [$obox yMin] - [$box yMax])}] } }
        }
    }
    return $free
}

set grid    [expr {round($::env(MACRO_GRID) * $dbu)}]
set offset  [expr {round($::env(MACRO_GRID_OFFSET) * $dbu)}]
set min_gap [expr {round(60 * $dbu)}]
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        fail "$name orientation $orient, not N, FS, FN or S"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {(([$box yMax] - $offset) % $grid + $grid) % $grid != 0} {
        fail [format "%s top edge %.3f um is off the %s um grid" $name [microns [$box yMax]] $::env(MACRO_GRID)]
    }

    # Edges that carry the pins of port 0, the one in use. Port 1 is tied off.
    set sides {}
    foreach iterm [$inst getITerms] {
        if {![regexp {0(\[[0-9]+\])?$} [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        set distances [list \
            west  [expr {abs([$pin xMin] - [$box xMin])}] \
            east  [expr {abs([$box xMax] - [$pin xMax])}] \
            south [expr {abs([$pin yMin] - [$box yMin])}] \
            north [expr {abs([$box yMax] - [$pin yMax])}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        dict set sides $nearest 1
    }
    foreach side [dict keys $sides] {
        set free [clearance $box $side]
        if {$free < $min_gap} {
            fail [format "%s %s pin edge faces %.1f um of room" $name $side [microns $free]]
        }
    }
    pass [format "%-36s %-4s pins %-12s top %.2f um" $name $orient [join [lsort [dict keys $sides]] ,] [microns [$box yMax]]]
}

# Address and mask pins need a strong driver close by
set far 0
set farthest 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr0|wmask0)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver getIoType] ne "OUTPUT"} {
                continue
            }
            set box [[$driver getInst] getBBox]
            set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > 90 * $dbu} {
                incr far
            }
        }
    }
}
if {$far > 0} {
    fail "$far SRAM address or mask pins driven from over 90 um"
} else {
    pass [format "SRAM address and mask drivers within %.1f um" [microns $farthest]]
}

# ============================================================================
# Keep-outs
# ============================================================================

set halo_x [expr {round($::env(MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
set intruders 0
foreach inst $cells {
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x
            && [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
            incr intruders
        }
    }
}
if {$intruders > 0} {
    fail "$intruders cells inside a macro halo"
} else {
    pass "no cell inside a macro halo"
}

set channel {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend channel [$blockage getBBox]
    }
}
if {[llength $channel] != 1} {
    fail "[llength $channel] soft blockages, expected the channel alone"
} else {
    set box [lindex $channel 0]
    set width [microns [$box dx]]
    if {abs($width - $::env(CHANNEL_WIDTH)) > 1.0} {
        fail [format "channel keep-out %.1f um wide, not %s" $width $::env(CHANNEL_WIDTH)]
    } else {
        pass [format "channel keep-out %.1f um wide, %.1f um high" $width [microns [$box dy]]]
    }
}

# ============================================================================
# Pin sides
# ============================================================================

set channel_x0 [expr {[lindex $channel 0] ne "" ? [[lindex $channel 0] xMin] : 0}]
set channel_x1 [expr {[lindex $channel 0] ne "" ? [[lindex $channel 0] xMax] : 0}]
lassign [lmap edge $::env(NORTH_PIN_SPAN) {expr {round($edge * $dbu)}}] north_x0 north_x1
foreach {pattern side low high} [list \
        {adc_clk adc_data*}                                     west  0           [$die dy] \
        {dec_clk sym_*}                                         east  0           [$die dy] \
        {bbf_in*}                                               south $channel_x0 $channel_x1 \
        {bbf_out*}                                              north $channel_x0 $channel_x1 \
        {pclk paddr* psel penable pwrite pwdata* prdata* pready pslverr stop_ack* dsp_clk
         *rst_n presetn test_mode scan_en scan_in* scan_out*}   north $north_x0   $north_x1] {
    set wrong 0
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set hit 0
        foreach item $pattern {
            if {[string match $item $name]} {
                set hit 1
            }
        }
        if {!$hit} {
            continue
        }
        incr count
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer ni {met2 met3}} {
                    incr wrong
                }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                switch $side {
                    west  { set ok [expr {[$shape xMin] == [$die xMin] && $y >= $low && $y <= $high}] }
                    east  { set ok [expr {[$shape xMax] == [$die xMax] && $y >= $low && $y <= $high}] }
                    south { set ok [expr {[$shape yMin] == [$die yMin] && $x >= $low && $x <= $high}] }
                    north { set ok [expr {[$shape yMax] == [$die yMax] && $x >= $low && $x <= $high}] }
                }
                if {!$ok} {
                    incr wrong
                }
            }
        }
    }
    if {$count == 0 || $wrong > 0} {
        fail "[lindex $pattern 0] and others: $wrong of $count pins off the $side edge or its span"
    } else {
        pass "$count pins of [lindex $pattern 0] and others on the $side edge"
    }
}

# ============================================================================
# Routing layers
# ============================================================================

if {$::env(SIGNAL_LAYERS) ne "met1-met4"} {
    fail "signal layers set to $::env(SIGNAL_LAYERS), not met1-met4"
} else {
    pass "signal layers met1-met4"
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] eq "met5"} {
            incr high_wires
            break
        }
    }
}
if {$high_wires > 0} {
    fail "$high_wires signal nets wired on met5"
} else {
    pass "no signal wiring on met5"
}

# ============================================================================
# Scan chains
# ============================================================================

source flow/clock_domains.tcl

set first_stage "(^|\\.)$::env(SCAN_PLAIN_STAGE)(\\$|$)"
set expected {}
foreach {clock number} $::env(SCAN_CHAINS) {
    for {set index 0} {$index < $number} {incr index} {
        lappend expected $clock
    }
}

set domain_flops {}
set stitched 0
foreach inst $cells {
    set domain [flop_domain $inst]
    if {$domain ne "" && [$inst findITerm SCD] ne "NULL"} {
        dict incr domain_flops $domain
    }
}

set scan_total 0
dict for {domain count} $domain_flops {
    incr scan_total $count
}

# Scan data pins and ports on a net, looked for through the buffers and
# inverters that repair puts in
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found port [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found flop $inst
        } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal)[0-9a-z]*_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

for {set chain 0} {$chain < 16} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set length 0
    set domains {}
    set last ""
    set reaches_port 0
    while {$net ne "NULL" && $length <= $scan_total} {
        set next ""
        foreach {kind load} [scan_loads $net] {
            if {$kind eq "port" && $load eq "scan_out\[$chain\]"} {
                set reaches_port 1
            } elseif {$kind eq "flop"} {
                set next $load
            }
        }
        if {$next eq ""} {
            break
        }
        set last $next
        dict set domains [flop_domain $last] 1
        incr length
        set net [[$last findITerm Q] getNet]
    }
    incr stitched $length
    set want [lindex $expected $chain]
    if {$length == 0 || !$reaches_port} {
        fail "chain $chain is not stitched from scan_in to scan_out"
    } elseif {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] ne $want} {
        fail "chain $chain crosses or leaves its domain $want: [dict keys $domains]"
    } elseif {$length > $::env(SCAN_CHAIN_MAX)} {
        fail "chain $chain has $length flops, over $::env(SCAN_CHAIN_MAX)"
    } elseif {[regexp $first_stage [$last getName]]} {
        fail "chain $chain ends on a synchronizer's first stage"
    } else {
        pass [format "chain %2d %-8s %5d flops" $chain $want $length]
    }
}

if {$stitched != $scan_total} {
    fail "$stitched of $scan_total scan flops stitched"
}

# Share in proportion to flops. A domain under one chain's share gets one,
# the rest share the others by largest remainder.
set shares {}
set small 0
set big_flops 0
dict for {domain count} $domain_flops {
    if {16.0 * $count / $scan_total < 1.0} {
        dict set shares $domain 1
        incr small
    } else {
        incr big_flops $count
    }
}
set given $small
set remainders {}
dict for {domain count} $domain_flops {
    if {[dict exists $shares $domain]} {
        continue
    }
    set exact [expr {(16.0 - $small) * $count / $big_flops}]
    dict set shares $domain [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $domain [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= 16} {
        break
    }
    dict incr shares [lindex $entry 0]
    incr given
}
foreach {clock number} $::env(SCAN_CHAINS) {
    if {![dict exists $shares $clock] || [dict get $shares $clock] != $number} {
        fail "$clock has $number chains, a share in proportion gives [dict get $shares $clock]"
    }
}

# ============================================================================
# Verdict
# ============================================================================

if {$fails > 0} {
    puts "check_floorplan: $fails failures in $design"
    exit 1
}
puts "check_floorplan: all targets met in $design"
