# ----------------------------------------------------------------------------
# place.tcl  Placement, scan stitching and repair of heze_demod
# ----------------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/pdn.odb
read_sdc $::env(SDC_FUNC)

set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set block    [ord::get_db_block]
set db       [ord::get_db]
set dbu      [$block getDefUnits]
set report   $::env(FLOW_DIR)/reports
file mkdir $report

# ============================================================================
# First global placement
# ============================================================================

source flow/padding.tcl
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# ============================================================================
# Scan stitching
# ============================================================================

source flow/clock_domains.tcl

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set root [flop_domain $inst]
    if {$root eq ""} {
        error "place: no clock port found for [$inst getName]"
    }
    dict lappend flops $root $inst
}

# Chains per domain, with the split that a share in proportion would give
set chains  $::env(SCAN_CHAINS)
set total   0
set count   0
dict for {clock members} $flops {
    incr total [llength $members]
}
foreach {clock number} $chains {
    if {![dict exists $flops $clock]} {
        error "place: no scan flops on $clock"
    }
    incr count $number
    set flop_count [llength [dict get $flops $clock]]
    puts [format "place: %-8s %6d flops, %2d chains, %.1f in proportion" \
              $clock $flop_count $number [expr {double($flop_count) * 16 / $total}]]
}
if {$count != 16} {
    error "place: SCAN_CHAINS gives $count chains, not 16"
}
foreach clock [dict keys $flops] {
    if {![dict exists $chains $clock]} {
        error "place: scan flops on $clock, which SCAN_CHAINS leaves out"
    }
}

# Order by place
# A domain is cut into as many vertical strips as it has chains, each with
# the same number of flops. Within a strip the chain runs in bands of 40 um,
# turning at the end of each band.
proc location_order {members number} {
    set by_x [lsort -integer -index 1 [lmap inst $members {
        set box [$inst getBBox]
        list $inst [$box xCenter] [$box yCenter]
    }]]
    set strips {}
    set size [llength $by_x]
    for {set strip 0} {$strip < $number} {incr strip} {
        set first [expr {$strip * $size / $number}]
        set last  [expr {($strip + 1) * $size / $number - 1}]
        set band  [expr {40 * $::dbu}]
        set keyed [lmap entry [lrange $by_x $first $last] {
            lassign $entry inst x y
            set row [expr {$y / $band}]
            list $inst $row [expr {$row % 2 ? -$x : $x}]
        }]
        set ordered [lsort -integer -index 2 $keyed]
        lappend strips [lmap entry [lsort -integer -index 1 $ordered] { lindex $entry 0 }]
    }
    return $strips
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set chain 0
foreach {clock number} $chains {
    foreach members [location_order [dict get $flops $clock] $number] {
        if {[llength $members] > $::env(SCAN_CHAIN_MAX)} {
            error "place: chain $chain has [llength $members] flops"
        }
        set previous [$block findNet "scan_in\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst Q]
        }

        # The port was tied low before stitching. Its old driver is removed,
        # with the tie cell behind it once that drives nothing else.
        set port_net [$block findNet "scan_out\[$chain\]"]
        foreach iterm [$port_net getITerms] {
            set old [$iterm getInst]
            $iterm disconnect
            foreach input [$old getITerms] {
                set tie_net [$input getNet]
                if {[$input getIoType] eq "INPUT" && $tie_net ne "NULL"} {
                    $input disconnect
                    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
                        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
                        odb::dbNet_destroy $tie_net
                    }
                }
            }
            odb::dbInst_destroy $old
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net

        puts $chain_file [format "%2d %-8s %5d %s %s" $chain $clock [llength $members] \
                              [[lindex $members 0] getName] [[lindex $members end] getName]]
        incr chain
    }
}
close $chain_file
global_connect

# ============================================================================
# Placement after stitching
# ============================================================================

global_placement -incremental -density $::env(PLACE_DENSITY)

# Tie cells
# A constant is not timed here, so repair buffered a tie net shared by loads
# 700 um apart, and sign-off found the buffered net's slew over the limit.
# Each constant pin gets a tie cell of its own beside it.
repair_tie_fanout -separation $::env(TIE_SEPARATION) sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation $::env(TIE_SEPARATION) sky130_fd_sc_hd__conb_1/HI

estimate_parasitics -placement
repair_design

# ============================================================================
# SRAM input drivers
# ============================================================================

# The macro's address and mask pins want a slew that only a strong cell right
# beside the pin gives. Each pin gets its own buf_8 just outside the halo, kept
# from later repair by dont_touch. Pins tied to a constant do not switch and
# are left alone.
#
# The data and select pins get a buf_4 there too. The router brought a long
# met4 wire onto din0[18] of one macro, whose small gate area broke the
# side-area antenna ratio in the sign-off check (7,382 against 4,408), while
# the layout tool's own check read 800 on the same pin. A driver beside each
# pin keeps the pin's wire short.
set driver_cell  [get_lib_cells */sky130_fd_sc_hd__buf_8]
set data_cell    [get_lib_cells */sky130_fd_sc_hd__buf_4]
set halo_x       [expr {$::env(MACRO_HALO_X) + 4.0}]
set halo_y       [expr {$::env(MACRO_HALO_Y) + 4.0}]
set sram_drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![regexp {^(addr0|wmask0|din0)\[|^(csb0|web0)$} $pin_name] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set cell [expr {[regexp {^(addr0|wmask0)\[} $pin_name] ? $driver_cell : $data_cell}]
        set constant 0
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver getIoType] eq "OUTPUT" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
                set constant 1
            }
        }
        if {$constant} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {[$pin xCenter] / double($dbu)}]
        set y [expr {[$pin yCenter] / double($dbu)}]
        if {[$pin xMin] <= [$box xMin]} {
            set x [expr {$x - $halo_x}]
        } elseif {[$pin xMax] >= [$box xMax]} {
            set x [expr {$x + $halo_x}]
        } elseif {[$pin yMin] <= [$box yMin]} {
            set y [expr {$y - $halo_y}]
        } else {
            set y [expr {$y + $halo_y}]
        }
        set load [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        lappend sram_drivers [insert_buffer -buffer_cell $cell -load_pins $load \
                                  -location [list $x $y] -buffer_name sram_driver -net_name sram_pin]
    }
}
set_dont_touch $sram_drivers
puts "place: [llength $sram_drivers] SRAM input drivers"

# ============================================================================
# Legalization
# ============================================================================

repair_design
detailed_placement
check_placement

# ============================================================================
# Reports at the slow corner
# ============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area > $report/place_area.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $report/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack > $report/place_hold.rpt
file delete $report/place_clocks.rpt
foreach clock {adc_clk dsp_clk dec_clk pclk} {
    report_checks -path_delay max -path_group $clock -format end -group_path_count 3 >> $report/place_clocks.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/place_drv.rpt
report_wns > $report/place_summary.rpt
report_tns >> $report/place_summary.rpt
report_worst_slack -min >> $report/place_summary.rpt

write_db  $::env(FLOW_DIR)/place.odb
write_def $::env(FLOW_DIR)/place.def
