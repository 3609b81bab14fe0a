# ----------------------------------------------------------------------------
# clock_trunk.tcl  Upper dsp_clk tree from the stop gate to unit taps
# ----------------------------------------------------------------------------

# The tree builder placed its upper branch buffers where its clustering put
# them, so insertion moved with the netlist and the placement. The stop gate
# here drives a few trunk roots beside it, each root drives a repeated trunk
# to the taps of its part of the core, and each tap stands at the centroid
# of the loads of one unit or part of a unit. The builder then builds only
# below the taps, clock_balance.tcl evens out the taps after it, and the ECO
# stage evens them out again on the routed clock nets.

set trunk_block  [ord::get_db_block]
set trunk_db     [ord::get_db]
set trunk_dbu    [$trunk_block getDefUnits]
set trunk_master [$trunk_db findMaster $::env(CLOCK_TAP_BUFFER)]

source flow/clock_branches.tcl

proc trunk_centroid {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Wire from a group's centroid out to its taps, taken as the sum of their
# distances from it: an upper bound of the branches that the router draws
proc trunk_branches {points} {
    lassign [trunk_centroid $points] x y
    set sum 0
    foreach point $points {
        incr sum [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    }
    return $sum
}

# Halving across the longer side until each part has at most the given
# count, and where a span is given, a half-perimeter of at most the span
proc trunk_halves {points most {span -1}} {
    set xs   [lmap point $points {lindex $point 0}]
    set ys   [lmap point $points {lindex $point 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $most && ($span < 0 || $wide + $tall <= $span)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $points]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [trunk_halves [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
                   [trunk_halves [lrange $sorted $half end] $most $span]]
}

# Point at a distance along the path from start to end that runs first
# upright, or first across where upright is 0
proc trunk_point {start end distance upright} {
    lassign $start x0 y0
    lassign $end   x1 y1
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    if {$upright} {
        if {$distance <= abs($dy)} {
            return [list $x0 [expr {$y0 + ($dy < 0 ? -$distance : $distance)}]]
        }
        set rest [expr {min($distance - abs($dy), abs($dx))}]
        return [list [expr {$x0 + ($dx < 0 ? -$rest : $rest)}] $y1]
    }
    if {$distance <= abs($dx)} {
        return [list [expr {$x0 + ($dx < 0 ? -$distance : $distance)}] $y0]
    }
    set rest [expr {min($distance - abs($dx), abs($dy))}]
    return [list $x1 [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]]
}

# ============================================================================
# Stop gate and its loads
# ============================================================================

lassign [upper_stop_gate $::env(CLOCK_UPPER)] port_net stop_gate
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

# Neighbouring taps share a trunk, at most CLOCK_ROOT_TAPS of them within
# CLOCK_ROOT_SPAN of half-perimeter. Each trunk starts at a root in a column
# beside the stop gate, so that the stop gate drives little wire, and runs
# first away from the die edge that the stop gate sits on, then across, to
# the centroid of its taps. Repeaters split its wire into equal segments,
# the branches from the centroid to the taps counted in the last one, so a
# repeater stands nearer the taps the farther apart they lie (at most at the
# centroid). Every trunk gets the same number of them, enough to keep the
# longest segment with its branches under CLOCK_REPEATER_SPAN, so that all
# taps sit the same number of stages from the stop gate. A root with no repeater drove up to 0.52 pF of trunk
# with a slew of 0.78 ns at its far end, and the placement estimate missed
# such trunks by up to 0.6 ns once routed. The roots load the stop gate with
# their inputs alone, so their count is held to CLOCK_ROOTS_MOST where the
# taps allow: while they make more groups, the span grows by a quarter.
create_ndr -name clock_trunk -width *2 -spacing *2

set gate_box  [$stop_gate getBBox]
set die       [$trunk_block getDieArea]
set gate_x    [$gate_box xCenter]
set gate_y    [$gate_box yCenter]
set upright   [expr {min($gate_y - [$die yMin], [$die yMax] - $gate_y)
                     < min($gate_x - [$die xMin], [$die xMax] - $gate_x)}]
set root_span [expr {$::env(CLOCK_ROOT_SPAN) * $trunk_dbu}]
set groups    [trunk_halves $taps $::env(CLOCK_ROOT_TAPS) $root_span]
# Sixteen rounds take the span past the die, where the tap count alone splits
for {set round 0} {$round < 16 && [llength $groups] > $::env(CLOCK_ROOTS_MOST)} {incr round} {
    set root_span [expr {$root_span * 5 / 4}]
    set groups    [trunk_halves $taps $::env(CLOCK_ROOT_TAPS) $root_span]
}
set span      [expr {$::env(CLOCK_REPEATER_SPAN) * $trunk_dbu}]
set repeaters 0
set index     0
set starts    {}
foreach group $groups {
    set start [list [expr {[$gate_box xMin] + ($index % 2) * [$trunk_master getWidth]}] \
                   [expr {[$gate_box yMin] - (1 + $index / 2) * [$trunk_master getHeight]}]]
    set end   [trunk_centroid $group]
    set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    set wire   [expr {$length + [trunk_branches $group]}]
    set repeaters [expr {max($repeaters, int(ceil(double($wire) / $span)) - 1)}]
    lappend starts $start
    incr index
}

set trunk_cells {}
set trunk_nets  [list $stop_net]
set index 0
foreach group $groups start $starts {
    set root [odb::dbInst_create $trunk_block $trunk_master ${clock_name}_root_$index]
    set net  [odb::dbNet_create $trunk_block ${clock_name}_trunk_$index]
    $net setSigType CLOCK
    [$root findITerm A] connect $stop_net
    [$root findITerm X] connect $net
    $root setLocation {*}$start
    $root setPlacementStatus PLACED
    lappend trunk_cells $root
    lappend trunk_nets $net

    set end      [trunk_centroid $group]
    set length   [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    set branches [trunk_branches $group]
    set segment  [expr {double($length + $branches) / ($repeaters + 1)}]
    for {set step 1} {$step <= $repeaters} {incr step} {
        set repeater [odb::dbInst_create $trunk_block $trunk_master ${clock_name}_repeater_${index}_$step]
        set next     [odb::dbNet_create $trunk_block ${clock_name}_trunk_${index}_$step]
        $next setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $next
        lassign [trunk_point $start $end [expr {min(round($segment * $step), $length)}] $upright] x y
        $repeater setLocation [expr {$x - [$trunk_master getWidth] / 2}] [expr {$y - [$trunk_master getHeight] / 2}]
        $repeater setPlacementStatus PLACED
        lappend trunk_cells $repeater
        lappend trunk_nets $next
        set net $next
    }

    foreach item $group {
        [[lindex $item 2] findITerm A] connect $net
        lappend trunk_cells [lindex $item 2]
    }
    puts [format "clock_trunk: trunk %2d, %d taps, %6.1f um to %7.1f %7.1f, %6.1f um of branches, segments of %6.1f um" \
              $index [llength $group] [expr {$length / double($trunk_dbu)}] \
              [expr {[lindex $end 0] / double($trunk_dbu)}] [expr {[lindex $end 1] / double($trunk_dbu)}] \
              [expr {$branches / double($trunk_dbu)}] [expr {$segment / $trunk_dbu}]]
    incr index
}
foreach net [lrange $trunk_nets 1 end] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "clock_trunk: %s stop gate %s drives %d roots (span %.0f um), %d repeaters a trunk and %d taps" \
          $clock_name [$stop_gate getName] $index [expr {$root_span / double($trunk_dbu)}] $repeaters [llength $taps]]

# The trunk stays as built while the tree builder runs below the taps
detailed_placement
foreach cell $trunk_cells {
    $cell setPlacementStatus FIRM
    $cell setDoNotTouch 1
}
foreach net $trunk_nets {
    $net setDoNotTouch 1
}
