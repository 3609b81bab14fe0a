# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, reset trees and timing repair
# ----------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(FLOW_DIR)/place.odb
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source flow/padding.tcl

set report $::env(FLOW_DIR)/reports
file mkdir $report

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc is_buffer {master} {
    return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)[^_]*_} [$master getName]]
}

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port meets a buffer first, so that its load and the slew
# inside do not depend on the logic behind it. Clock ports are left to the
# tree builder. The buffers are dont_touch because setup repair would
# otherwise take them out again on the APB paths.
set port_buffer [$db findMaster $::env(PORT_BUFFER)]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
# scan_en gets a buffer tree of its own further down
set tree_ports {scan_en}
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set direction [$bterm getIoType]
    set logic 0
    set loads 0
    set first_cells {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "OUTPUT"} {
            if {$direction eq "OUTPUT" && ![is_buffer $master]} {
                set logic 1
            }
            continue
        }
        incr loads
        if {$direction eq "INPUT" && ![is_buffer $master]} {
            set logic 1
        }
        lappend first_cells [$iterm getInst]
    }
    if {$direction eq "OUTPUT" && $loads > 0} {
        set logic 1
    }
    if {[$bterm getName] in $tree_ports} {
        continue
    }

    # The buffers that placement put behind an input are kept. At 9.091 ns
    # repair took out the only buffer on adc_rst_n, which left the port on an
    # inverter and a synchronizer flop.
    if {!$logic} {
        foreach cell $first_cells {
            $cell setDoNotTouch 1
        }
        continue
    }

    set name   [regsub -all {[\[\]]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
    set inner  [odb::dbNet_create $block "port_net_$name"]
    if {$direction eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } elseif {[$net getName] eq [$bterm getName]} {
        # The port keeps the net of its own name, and the logic moves onto
        # the inner net. Were the port moved instead, the netlist writer
        # would join both nets of that name by an assign and close a loop.
        # Other ports on the same net go to the inner net and get their
        # own buffers when their turn comes.
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        foreach other [$net getBTerms] {
            if {$other ne $bterm} {
                $other disconnect
                $other connect $inner
            }
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr added
}
puts "cts: $added port buffers"

# ============================================================================
# SRAM tie cells
# ============================================================================

# The macro holds its address pins to 0.04 ns of slew, which a tie cell meets
# only close to the pin. Each constant pin on a shared tie net, or behind a
# buffer of one, gets a tie cell of its own. The ties stand one row of cells
# further out than the drivers of the switching pins, so that legalization
# does not push those drivers away.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set halo_x     [expr {round(($::env(MACRO_HALO_X) + $::env(SRAM_TIE_OFFSET)) * $dbu)}]
set halo_y     [expr {round(($::env(MACRO_HALO_Y) + $::env(SRAM_TIE_OFFSET)) * $dbu)}]

# The drivers that placement put beside the address and mask pins keep their
# places from here on
set drivers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr0|wmask0|din0)\[|^(csb0|web0)$} [[$iterm getMTerm] getName]]
            || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver getIoType] eq "OUTPUT" && [[$driver getInst] isDoNotTouch]} {
                [$driver getInst] setPlacementStatus FIRM
                incr drivers
            }
        }
    }
}
puts "cts: $drivers SRAM pin drivers held in place"

# Constant of a net as HI or LO, traced back through buffers and inverters
proc tie_value {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
            return [[$iterm getMTerm] getName]
        }
        if {![is_buffer $master]} {
            return ""
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set value [tie_value [$input getNet]]
        if {$value ne "" && [regexp {__(inv|clkinv)_} [$master getName]]} {
            set value [expr {$value eq "HI" ? "LO" : "HI"}]
        }
        return $value
    }
    return ""
}

set ties 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set value [tie_value $net]
        if {$value eq ""} {
            continue
        }
        set private 0
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT" && [llength [$net getITerms]] == 2
                && [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                set private 1
            }
        }
        if {$private} {
            continue
        }
        set tie [odb::dbInst_create $block $tie_master "sram_tie_$ties"]
        set own [odb::dbNet_create $block "sram_tie_net_$ties"]
        $iterm disconnect
        $iterm connect $own
        [$tie findITerm $value] connect $own
        set pin [$iterm getBBox]
        set x [$pin xCenter]
        set y [$pin yCenter]
        if {[$pin xMin] <= [$box xMin]} {
            set x [expr {$x - $halo_x - [$tie_master getWidth]}]
        } elseif {[$pin xMax] >= [$box xMax]} {
            set x [expr {$x + $halo_x}]
        } elseif {[$pin yMin] <= [$box yMin]} {
            set y [expr {$y - $halo_y - [$tie_master getHeight]}]
        } else {
            set y [expr {$y + $halo_y}]
        }
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr ties
    }
}

# Buffers and tie cells left without loads are removed
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || !([is_buffer $master] || [$master getName] eq "sky130_fd_sc_hd__conb_1")} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set used 1
            }
        }
        if {!$used} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    $iterm disconnect
                    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "cts: $ties SRAM tie cells"

# ============================================================================
# Group clock gates
# ============================================================================

# A gate below a stop gate drives one group of registers or one SRAM. Behind a
# gate the tree builder adds a root buffer and leaf buffers, so a gate hooked
# at the leaf level of the tree added two levels to its registers, and the
# whole tree was padded to match (dsp_clk insertion 4.56 ns against 4.5).
# Each gate is therefore copied once for every cluster of at most
# CTS_GATE_CLUSTER registers within CTS_GATE_SPAN of half-perimeter, cut from
# the group by halving it across its longer side, and each copy
# is placed at the centre of its cluster and drives it directly, as a leaf
# buffer would. The copies share the gate's clock, enable and test enable.
proc is_clock_gate {inst} {
    return [regexp {__sdlclkp_} [[$inst getMaster] getName]]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# Clusters by recursive halving across the longer side of their box
proc bisect {sinks most span} {
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $most && $wide + $tall <= $span)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
                   [bisect [lrange $sorted $half end] $most $span]]
}

set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set cluster_max $::env(CTS_GATE_CLUSTER)
set span_max    [expr {round($::env(CTS_GATE_SPAN) * $dbu)}]
set leaf_gates  {}
set groups 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
        continue
    }
    set net   [[$inst findITerm GCLK] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || $clock eq "NULL" || [llength [$clock getBTerms]] > 0} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend sinks [list {*}[pin_centre $iterm] $iterm]
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    incr groups

    set chunks [bisect $sinks $cluster_max $span_max]
    set enable [[$inst findITerm GATE] getNet]
    set test   [[$inst findITerm SCE] getNet]
    $inst swapMaster $gate_master
    set index 0
    foreach chunk $chunks {
        if {$index == 0} {
            set copy $inst
            set out  $net
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$inst getName]_copy$index"]
            set out  [odb::dbNet_create $block "[$net getName]_copy$index"]
            [$copy findITerm CLK] connect $clock
            [$copy findITerm GATE] connect $enable
            [$copy findITerm SCE] connect $test
            [$copy findITerm GCLK] connect $out
            foreach sink $chunk {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $out
            }
        }
        set sum_x 0
        set sum_y 0
        foreach sink $chunk {
            incr sum_x [lindex $sink 0]
            incr sum_y [lindex $sink 1]
        }
        set n [llength $chunk]
        $copy setLocation [expr {$sum_x / $n - [$gate_master getWidth] / 2}] \
            [expr {$sum_y / $n - [$gate_master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        lappend leaf_gates $copy $out
        incr index
    }
}
puts "cts: $groups group clock gates, [expr {[llength $leaf_gates] / 2}] gates at the leaves after copying"

# ============================================================================
# Reset and scan enable trees
# ============================================================================

# The buffer chains that repair left on these nets are replaced by trees
# built from the locations of their loads
source flow/reset_trees.tcl
global_connect
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
foreach net $tree_roots {
    tree_hold $net
}

# Every signal port must still reach a cell after the edits above
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0} {
        error "cts: port [$bterm getName] reaches no cell"
    }
}

# ============================================================================
# Clock trees
# ============================================================================

# Each tree starts at its port. The stop gates of clock_control sit at the
# clock entries, so the gated branches are built behind them and balanced
# against the ungated ones (the dec_clk branch to the bbf stages, the
# sequencers and the port registers of the link).

# The floorplan's boxes are released before the trees are built. The tree
# builder keeps its own cells out of any box, so the delay chain of the
# ungated dsp_clk branch zigzagged across the 120 um control box and came
# out about a nanosecond late, and the gated tree was padded to follow it.
# The members are held FIRM while the trees are built, since the builder
# would otherwise move the stop gates out of their boxes.
set members {}
foreach region [$block getRegions] {
    lappend members {*}[$region getRegionInsts]
    odb::dbRegion_destroy $region
}
foreach inst $members {
    $inst setPlacementStatus FIRM
}

# dsp_clk gets its upper tree from the floorplan, down to one tap per unit
# or part of a unit, before the builder builds below the taps. An empty
# CLOCK_UPPER leaves the whole tree to the builder.
set upper_tree [expr {$::env(CLOCK_UPPER) ne ""}]
if {$upper_tree} {
    source flow/clock_trunk.tcl
}

# The tree builder leaves the gates and their clusters as they are
foreach {copy out} $leaf_gates {
    $copy setDoNotTouch 1
    $out setDoNotTouch 1
}
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -buf_list                     $::env(CTS_BUFFERS) \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew                     $::env(CTS_MAX_SKEW)
if {$upper_tree} {
    source flow/clock_balance.tcl
}
foreach inst $members {
    $inst setPlacementStatus PLACED
}
foreach {inst net} $leaf_gates {
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
}

# Port budgets count from the mean clock arrival at the port registers, so
# the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

report_clock_latency > $report/cts_latency_built.rpt
report_clock_skew -setup >> $report/cts_latency_built.rpt

# Recovery and removal are timed against the propagated clocks from here on
# and repaired with the data paths
repair_design -slew_margin $::env(SLEW_MARGIN)

# ============================================================================
# Timing repair
# ============================================================================

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
foreach corner {ss ff} {
    puts [format "cts: %s setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" $corner \
              [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
              [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

report_clock_latency > $report/cts_latency.rpt
report_clock_skew -setup >> $report/cts_latency.rpt
report_clock_skew -hold  >> $report/cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report/cts_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $report/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner ff > $report/cts_hold_ff.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -corner ss > $report/cts_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/cts_drv.rpt
report_check_types -recovery -removal -violators > $report/cts_reset.rpt

# ============================================================================
# Scan ports in shift
# ============================================================================

# scan_in and scan_out are timed against their chains' clocks in shift mode
# only. The timer keeps one mode's constraints, so the functional ones are
# dropped here and the stages after this one read them again.
set_mode scan_shift
read_sdc $::env(SDC_SHIFT)
estimate_parasitics -placement

proc scan_port_hold {label} {
    foreach corner {ss ff} {
        set worst {}
        foreach path [concat [find_timing_paths -path_delay min -corner $corner -from [get_ports scan_in*] -group_path_count 1000] \
                             [find_timing_paths -path_delay min -corner $corner -to [get_ports scan_out*] -group_path_count 1000]] {
            lappend worst [get_property $path slack]
        }
        if {[llength $worst] != 32} {
            error "cts: [llength $worst] scan port paths timed in shift at $corner, not 32"
        }
        puts [format "cts: scan ports %-6s hold WNS %.3f at %s" $label [tcl::mathfunc::min {*}$worst] $corner]
    }
}

scan_port_hold before
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
scan_port_hold after
report_checks -path_delay min -from [get_ports scan_in*] -group_path_count 16 -format end -corner ff > $report/cts_scan_ports.rpt
report_checks -path_delay min -to [get_ports scan_out*] -group_path_count 16 -format end -corner ff >> $report/cts_scan_ports.rpt

write_db  $::env(FLOW_DIR)/cts.odb
write_def $::env(FLOW_DIR)/cts.def
