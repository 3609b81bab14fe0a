# ----------------------------------------------------------------------------
# clock_trunk.tcl  Upper dsp_clk tree from the stop gate to unit taps
# ----------------------------------------------------------------------------

# The tree builder placed its upper branch buffers where its clustering put
# them, so insertion moved with the netlist and the placement. The stop gate
# here drives a few trunk roots beside it, each root drives a trunk wire to
# the taps of its part of the core, and each tap stands at the centroid of
# the loads of one unit or part of a unit. The builder then builds only below
# the taps, and clock_balance.tcl evens out the taps after it.

set trunk_block  [ord::get_db_block]
set trunk_db     [ord::get_db]
set trunk_dbu    [$trunk_block getDefUnits]
set trunk_master [$trunk_db findMaster $::env(CLOCK_TAP_BUFFER)]

proc trunk_centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Halving across the longer side until each part has at most the given count
proc trunk_halves {points most} {
    if {[llength $points] <= $most} {
        return [list $points]
    }
    set xs   [lmap point $points {lindex $point 0}]
    set ys   [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $points]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [trunk_halves [lrange $sorted 0 [expr {$half - 1}]] $most] \
                   [trunk_halves [lrange $sorted $half end] $most]]
}

# ============================================================================
# Stop gate and its loads
# ============================================================================

set trunk_clock [lindex [get_property [get_clocks $::env(CLOCK_UPPER)] sources] 0]
set port_net    [[$trunk_block findBTerm [get_full_name $trunk_clock]] getNet]
set stop_gates  {}
foreach iterm [$port_net getITerms] {
    if {[regexp {__sdlclkp_} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend stop_gates [$iterm getInst]
    }
}
if {[llength $stop_gates] != 1} {
    error "clock_trunk: $::env(CLOCK_UPPER) reaches [llength $stop_gates] clock gates at its port, not one"
}
set stop_gate [lindex $stop_gates 0]
set stop_net  [[$stop_gate findITerm GCLK] getNet]

# Registers, SRAM gates and group gate copies, by unit (the first level of
# the instance name)
set unit_loads {}
foreach iterm [$stop_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
        continue
    }
    set box  [$iterm getBBox]
    set unit [lindex [split [[$iterm getInst] getName] .] 0]
    dict lappend unit_loads $unit [list [$box xCenter] [$box yCenter] $iterm]
}

# ============================================================================
# Taps
# ============================================================================

# Each unit with CLOCK_TAP_MIN loads or more is halved into parts of at most
# CLOCK_TAP_LOADS, and a part's centroid seeds a tap. A load goes to the
# nearest seed of its own unit, so that paths inside a unit share the tap,
# unless that seed lies over CLOCK_TAP_REACH away. Such stray loads, and
# those of the small units, go to the nearest seed of any unit.
set seeds {}
dict for {unit points} $unit_loads {
    if {[llength $points] < $::env(CLOCK_TAP_MIN)} {
        continue
    }
    set index 0
    foreach part [trunk_halves $points $::env(CLOCK_TAP_LOADS)] {
        lappend seeds [list {*}[trunk_centroid $part] ${unit}_$index $unit]
        incr index
    }
}

set reach [expr {$::env(CLOCK_TAP_REACH) * $trunk_dbu}]
set tap_loads {}
dict for {unit points} $unit_loads {
    foreach point $points {
        lassign $point x y
        set nearest     ""
        set nearest_own ""
        set distance     1e18
        set distance_own 1e18
        foreach seed $seeds {
            lassign $seed seed_x seed_y name seed_unit
            set d [expr {abs($seed_x - $x) + abs($seed_y - $y)}]
            if {$d < $distance} {
                set nearest  $name
                set distance $d
            }
            if {$seed_unit eq $unit && $d < $distance_own} {
                set nearest_own  $name
                set distance_own $d
            }
        }
        set name [expr {$distance_own <= $reach ? $nearest_own : $nearest}]
        dict lappend tap_loads $name $point
    }
}

set clock_name [get_name [get_clocks $::env(CLOCK_UPPER)]]
set taps       {}
dict for {name points} $tap_loads {
    set tap [odb::dbInst_create $trunk_block $trunk_master ${clock_name}_tap_$name]
    set net [odb::dbNet_create $trunk_block ${clock_name}_tap_net_$name]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    foreach point $points {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [trunk_centroid $points] x y
    $tap setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
    $tap setPlacementStatus PLACED
    lappend taps [list $x $y $tap]
    puts [format "clock_trunk: tap %-28s %4d loads at %7.1f %7.1f" $name [llength $points] \
              [expr {$x / double($trunk_dbu)}] [expr {$y / double($trunk_dbu)}]]
}

# ============================================================================
# Trunk
# ============================================================================

# Neighbouring taps share a root, at most CLOCK_ROOT_TAPS on each. The roots
# stand in a column beside the stop gate, so that the stop gate drives little
# wire and every trunk starts at the same place. Roots shared by the taps of
# one unit were tried. They gave the stop gate 11 roots instead of 8 and
# 0.09 and 0.22 ns more skew on the two placements.
create_ndr -name clock_trunk -width *2 -spacing *2

set gate_box    [$stop_gate getBBox]
set trunk_cells {}
set trunk_nets  [list $stop_net]
set index 0
foreach part [trunk_halves $taps $::env(CLOCK_ROOT_TAPS)] {
    set root [odb::dbInst_create $trunk_block $trunk_master ${clock_name}_root_$index]
    set net  [odb::dbNet_create $trunk_block ${clock_name}_trunk_$index]
    $net setSigType CLOCK
    [$root findITerm A] connect $stop_net
    [$root findITerm X] connect $net
    foreach item $part {
        [[lindex $item 2] findITerm A] connect $net
        lappend trunk_cells [lindex $item 2]
    }
    $root setLocation [expr {[$gate_box xMin] + ($index % 2) * [$trunk_master getWidth]}] \
        [expr {[$gate_box yMin] - (1 + $index / 2) * [$trunk_master getHeight]}]
    $root setPlacementStatus PLACED
    lappend trunk_cells $root
    lappend trunk_nets $net
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr index
}
puts "clock_trunk: $clock_name stop gate [$stop_gate getName] drives $index roots and [llength $taps] taps"

# The trunk stays as built while the tree builder runs below the taps
detailed_placement
foreach cell $trunk_cells {
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
}
foreach net $trunk_nets {
    $net setDoNotTouch 1
}
