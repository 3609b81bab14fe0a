# ----------------------------------------------------------------------------
# reset_trees.tcl  Buffer trees of the domain resets and scan_en
# ----------------------------------------------------------------------------

set tree_block    [ord::get_db_block]
set tree_db       [ord::get_db]
set tree_roots    {}
set tree_branches {}

proc tree_repeater {inst} {
    return [expr {![$inst isDoNotTouch]
                  && [regexp {__(buf|clkbuf|bufbuf|inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]}]
}

proc tree_inverter {inst} {
    return [regexp {__(inv|clkinv|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return "NULL"
}

# A repeater that drives a port, such as the scan_out buffer behind a chain
# that ends on a synchronizer, is a load of the tree and stays
proc tree_inner {inst} {
    set out [tree_output $inst]
    if {![tree_repeater $inst] || $out eq "NULL" || [$out getNet] eq "NULL"
        || [llength [[$out getNet] getBTerms]] > 0} {
        return "NULL"
    }
    return [$out getNet]
}

# Removes the buffers and inverters behind a net and returns its true loads,
# each with the number of inversions on its way (0 or 1)
proc tree_strip {net parity} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst  [$iterm getInst]
        set inner [tree_inner $inst]
        if {$inner ne "NULL"} {
            set next [expr {[tree_inverter $inst] ? 1 - $parity : $parity}]
            lappend leaves {*}[tree_strip $inner $next]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $inner
        } else {
            $iterm disconnect
            lappend leaves [list $iterm $parity]
        }
    }
    return $leaves
}

proc tree_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inner [tree_inner [$iterm getInst]]
        if {$inner ne "NULL"} {
            incr count [tree_count $inner]
        } else {
            incr count
        }
    }
    return $count
}

proc tree_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter] $iterm]
}

# Cuts points into groups of at most size: vertical strips, then runs along
# each strip, so that each group is about square
proc tree_groups {points size} {
    set count  [llength $points]
    set groups [expr {int(ceil(double($count) / $size))}]
    set strips [expr {max(1, int(round(sqrt($groups))))}]
    set by_x   [lsort -integer -index 0 $points]
    set result {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last  [expr {($strip + 1) * $count / $strips - 1}]
        set by_y  [lsort -integer -index 1 [lrange $by_x $first $last]]
        set runs  [expr {int(ceil(double([llength $by_y]) / $size))}]
        for {set run 0} {$run < $runs} {incr run} {
            set from [expr {$run * [llength $by_y] / $runs}]
            set to   [expr {($run + 1) * [llength $by_y] / $runs - 1}]
            lappend result [lrange $by_y $from $to]
        }
    }
    return $result
}

# Builds a tree from the root net to the given load pins and returns the
# number of cells and levels. Its cells are dont_touch from the start, since
# repair would size them down before the wires are known.
proc tree_build {root leaves name} {
    set points [lmap iterm $leaves { tree_point $iterm }]
    set cells   0
    set level   0
    set created {}
    set size    $::env(RESET_TREE_LEAF)
    set master  [$::tree_db findMaster $::env(RESET_TREE_LEAF_BUFFER)]
    while {[llength $points] > $::env(RESET_TREE_TOP)} {
        set next {}
        foreach group [tree_groups $points $size] {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
            set buffer [odb::dbInst_create $::tree_block $master "${name}_${level}_$cells"]
            lappend created $buffer
            set net    [odb::dbNet_create $::tree_block "${name}_net_${level}_$cells"]
            [$buffer findITerm X] connect $net
            foreach point $group {
                [lindex $point 2] connect $net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr cells
        }
        set points $next
        set size   $::env(RESET_TREE_FANOUT)
        set master [$::tree_db findMaster $::env(RESET_TREE_BUFFER)]
        incr level
    }
    foreach point $points {
        [lindex $point 2] connect $root
    }
    foreach buffer $created {
        $buffer setDoNotTouch 1
    }
    return [list $cells $level]
}

# Gives each scan data input among the loads a cell of its own on the root
# net and returns the other loads. A chain that passes a synchronizer reads
# its output, and hold repair can pad only a net that is not held.
proc tree_branch_scan {net leaves name} {
    set rest {}
    foreach leaf $leaves {
        lassign $leaf iterm parity
        if {[[$iterm getMTerm] getName] ne "SCD"} {
            lappend rest $leaf
            continue
        }
        set master [expr {$parity ? $::env(RESET_TREE_BUFFER_INVERTED) : $::env(RESET_TREE_LEAF_BUFFER)}]
        set count  [llength $::tree_branches]
        set cell   [odb::dbInst_create $::tree_block [$::tree_db findMaster $master] "${name}_scan_$count"]
        set branch [odb::dbNet_create $::tree_block "${name}_scan_net_$count"]
        foreach input [$cell getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"} {
                $input connect $net
            }
        }
        [tree_output $cell] connect $branch
        $iterm connect $branch
        $cell setLocation {*}[lrange [tree_point $iterm] 0 1]
        $cell setPlacementStatus PLACED
        lappend ::tree_branches $cell
    }
    return $rest
}

# Rebuilds the tree behind a net, with an inverter at the root for the loads
# that took the other polarity
proc tree_rebuild {net name near} {
    lappend ::tree_roots $net
    set leaves [tree_strip $net 0]
    set loads  [tree_branch_scan $net $leaves $name]
    set even   [lmap leaf $loads { expr {[lindex $leaf 1] == 0 ? [lindex $leaf 0] : [continue]} }]
    set odd    [lmap leaf $loads { expr {[lindex $leaf 1] == 1 ? [lindex $leaf 0] : [continue]} }]
    lassign [tree_build $net $even $name] cells levels
    if {[llength $odd]} {
        set inverter [odb::dbInst_create $::tree_block \
                          [$::tree_db findMaster $::env(RESET_TREE_BUFFER_INVERTED)] "${name}_invert"]
        set inverted [odb::dbNet_create $::tree_block "${name}_inverted"]
        [$inverter findITerm A] connect $net
        [$inverter findITerm Y] connect $inverted
        lappend ::tree_roots $inverted
        $inverter setDoNotTouch 1
        $inverter setLocation {*}$near
        $inverter setPlacementStatus PLACED
        lassign [tree_build $inverted $odd ${name}_n] odd_cells odd_levels
        incr cells [expr {$odd_cells + 1}]
        set levels [expr {max($levels, $odd_levels + 1)}]
    }
    puts [format "reset_trees: %-28s %6d loads, %4d cells, %d levels" $name [llength $leaves] $cells $levels]
    return $leaves
}

# Marks every net and repeater of a tree dont_touch, so that later repair,
# which also sees the data paths behind the resets, keeps the tree whole
proc tree_hold {net} {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst  [$iterm getInst]
        set inner [tree_inner $inst]
        if {[$iterm getIoType] eq "INPUT" && $inner ne "NULL" && $inst ni $::tree_branches} {
            $inst setDoNotTouch 1
            tree_hold $inner
        }
    }
}

# ============================================================================
# Domain resets
# ============================================================================

# Each synchronizer's output first reaches the gate that holds the reset off
# in scan shift. That gate is moved next to the synchronizer, and the tree
# behind it is built anew.
foreach source $::env(RESET_SOURCES) {
    set flop [lindex [lmap inst [$tree_block getInsts] {
        expr {[string match "$source.stage2*" [$inst getName]] ? $inst : [continue]}
    }] 0]
    if {$flop eq ""} {
        error "reset_trees: no synchronizer $source"
    }
    set box  [$flop getBBox]
    set near [list [$box xMin] [$box yMin]]
    set name [string map {. _} $source]
    set gates 0
    foreach leaf [tree_rebuild [[$flop findITerm Q] getNet] $name $near] {
        set gate [[lindex $leaf 0] getInst]
        set out  [tree_output $gate]
        if {$out eq "NULL" || [$out getNet] eq "NULL"
            || [regexp {__(s?df|sedf|edf|dl)} [[$gate getMaster] getName]]
            || [tree_count [$out getNet]] < $::env(RESET_TREE_LEAF)} {
            continue
        }
        $gate setLocation {*}$near
        tree_rebuild [$out getNet] ${name}_gate$gates $near
        incr gates
    }
}

# ============================================================================
# Scan enable
# ============================================================================

set port [$tree_block findBTerm scan_en]
set pin  [[lindex [$port getBPins] 0] getBBox]
set core  [$tree_block getCoreArea]
set inset [expr {10 * [$tree_block getDefUnits]}]
set near  [list [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - $inset)}] \
                [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - $inset)}]]
set root_buffer [odb::dbInst_create $tree_block [$tree_db findMaster $::env(RESET_TREE_BUFFER)] scan_en_root]
set root_net    [odb::dbNet_create $tree_block scan_en_root_net]
set leaves [tree_strip [$port getNet] 0]
[$root_buffer findITerm A] connect [$port getNet]
[$root_buffer findITerm X] connect $root_net
lappend tree_roots [$port getNet] $root_net
$root_buffer setDoNotTouch 1
$root_buffer setLocation {*}$near
$root_buffer setPlacementStatus PLACED
set leaves [tree_branch_scan $root_net $leaves scan_en]
foreach leaf $leaves {
    if {[lindex $leaf 1]} {
        error "reset_trees: scan_en reaches [[[lindex $leaf 0] getInst] getName] inverted"
    }
}
lassign [tree_build $root_net [lmap leaf $leaves { lindex $leaf 0 }] scan_en_tree] cells levels
puts [format "reset_trees: %-28s %6d loads, %4d cells, %d levels" scan_en [llength $leaves] $cells $levels]
puts "reset_trees: [llength $tree_branches] scan data inputs on branches of their own"
