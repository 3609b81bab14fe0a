# ----------------------------------------------------------------------------
# eco_layout.tcl  Functional change on the routed database
# ----------------------------------------------------------------------------

source flow/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source flow/padding.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [[$db getTech] getDbUnitsPerMicron]
set out    $::env(ECO_FLOW_DIR)
set report $out/reports
file mkdir $report

# The start's own parasitics, so that repair sees the old nets as routed
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_START_SPEF)_$corner.spef
}
puts [format "eco_layout: start  setup WNS %.3f at ss, hold WNS %.3f" [worst_slack -max -corner ss] \
          [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]]

set cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}

# ============================================================================
# Edit procedures
# ============================================================================

# Every net whose pins change is kept, so that its wires are routed again and
# a net left without loads is swept
set touched {}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_layout: no instance $name in the database"
    }
    return $inst
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_layout: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    if {$net ne "NULL"} {
        # The reset trees are dont_touch, and a new pin may still join them
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $held
        dict set ::touched [$net getName] $net
    }
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
    }
    set net_name [db_name $name]
    for {set index 1} {[$::block findNet $net_name] ne "NULL"} {incr index} {
        set net_name "[db_name $name]_eco$index"
    }
    set net [odb::dbNet_create $::block $net_name]
    $iterm connect $net
    dict set ::touched $net_name $net
    return $net
}

# Names are kept as the database keeps those read from Verilog
proc db_name {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

# ============================================================================
# New cells and their output nets
# ============================================================================

set edits_file [open $::env(ECO_EDITS)]
set edits [lmap line [split [read $edits_file] "\n"] {
    if {[string trim $line] eq ""} continue
    regexp -all -inline {\S+} $line
}]
close $edits_file

# New registers take their scan twin, as the base flow swapped them, except
# for synchronizer first stages
set plain_rule "(^|\\.)$::env(SCAN_PLAIN_STAGE)(\\$|$)"
set new_cells {}
set new_registers {}
foreach edit $edits {
    lassign $edit kind name master
    if {$kind ni {register cell}} {
        continue
    }
    if {$kind eq "register" && ![regexp $plain_rule $name]
        && [regexp {^(sky130_fd_sc_hd__)(e?df.*)$} $master -> prefix base]} {
        set master "${prefix}s$base"
    }
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "eco_layout: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco_layout: $name is already in the database"
    }
    set name [db_name $name]
    set inst [odb::dbInst_create $block $cell_master $name]
    dict set new_cells $name $inst
    if {$kind eq "register"} {
        lappend new_registers $inst
    }
}
foreach edit $edits {
    lassign $edit kind name pin net_name
    if {$kind eq "output"} {
        output_net [find_inst $name] $pin $net_name
    }
}
puts "eco_layout: [dict size $new_cells] cells created, [llength $new_registers] of them registers"

# ============================================================================
# Connections
# ============================================================================

# Ports, constants and clocks are joined once the new cells have a place
set deferred {}
foreach edit $edits {
    set kind [lindex $edit 0]
    switch -- $kind {
        connect - reconnect {
            lassign $edit kind name pin source
            set inst [find_inst $name]
            switch -- $source {
                net {
                    set net [$block findNet [lindex $edit 4]]
                    if {$net eq "NULL"} {
                        error "eco_layout: no net [lindex $edit 4]"
                    }
                    attach $inst $pin $net
                }
                register {
                    set driver [find_inst [lindex $edit 4]]
                    attach $inst $pin [output_net $driver [lindex $edit 5] "[lindex $edit 4]_[lindex $edit 5]"]
                }
                layout {
                    set net [$block findNet [db_name [lindex $edit 4]]]
                    if {$net eq "NULL"} {
                        set net [$block findNet [lindex $edit 4]]
                    }
                    if {$net eq "NULL"} {
                        error "eco_layout: no net [lindex $edit 4] in the database"
                    }
                    attach $inst $pin $net
                }
                port - constant {
                    attach $inst $pin NULL
                    lappend deferred [list $inst $pin $source [lindex $edit 4]]
                }
                default {
                    error "eco_layout: source $source not understood"
                }
            }
        }
        clock {
            set inst [find_inst [lindex $edit 1]]
            attach $inst [lindex $edit 2] NULL
            lappend deferred [list $inst [lindex $edit 2] clock [lrange $edit 3 end]]
        }
        drive {
            error "eco_layout: an output port changes its cone, which this stage does not carry"
        }
    }
}

# Old registers that the patched netlist lacks
set removed 0
foreach edit $edits {
    if {[lindex $edit 0] eq "remove"} {
        set inst [find_inst [lindex $edit 1]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [[$iterm getNet] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}

# ============================================================================
# Places of the new cells
# ============================================================================

# A new cell goes to the middle of the placed cells that read its outputs, or
# of those that drive it where nothing reads it. Cells of a new chain are
# placed from their loads backwards, one round at a time, and a cell waits
# while a new cell that it drives has no place yet.
set places {}
for {set round 0} {$round < 20 && [dict size $places] < [dict size $new_cells]} {incr round} {
    set found {}
    dict for {name inst} $new_cells {
        if {[dict exists $places $name]} {
            continue
        }
        set loads {}
        set drivers {}
        set waiting 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set neighbour_name [$neighbour getName]
                if {[dict exists $places $neighbour_name]} {
                    set point [dict get $places $neighbour_name]
                } elseif {![dict exists $new_cells $neighbour_name]} {
                    set point [location $neighbour]
                } else {
                    if {[$iterm isOutputSignal]} {
                        set waiting 1
                    }
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    lappend loads $point
                } elseif {[$other isOutputSignal]} {
                    lappend drivers $point
                }
            }
        }
        if {$waiting} {
            continue
        }
        set points [expr {[llength $loads] ? $loads : $drivers}]
        if {[llength $points]} {
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set found $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
    set places [dict merge $places $found]
    if {[dict size $found] == 0} {
        break
    }
}
dict for {name inst} $new_cells {
    if {![dict exists $places $name]} {
        error "eco_layout: $name has no placed neighbour"
    }
}

# ----------------------------------------------------------------------------
# Taps on old signals
# ----------------------------------------------------------------------------

# An old signal reaches the block through buffers, and every net of its buffer
# tree carries the same value. A new input takes the net of that tree whose
# nearest old pin lies closest, so that the start's drivers, which repair may
# not change, see as little new wire as can be. Nets on a port keep only
# buffers as loads, and nets on new cells are left out.
proc is_start {inst} {
    return [expr {![dict exists $::new_cells [$inst getName]] && [dict exists $::cells [$inst getName]]}]
}

proc buffer_tree {net} {
    set key [$net getName]
    if {[dict exists $::trees $key]} {
        return [dict get $::trees $key]
    }
    set seen  [dict create]
    set front [list $net]
    while {[llength $front]} {
        set current [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] $current
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![is_start $inst] || ![is_buffer $inst]} {
                continue
            }
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net ne "NULL" && ![$other_net isSpecial]} {
                    lappend front $other_net
                }
            }
        }
    }
    set members {}
    dict for {name member} $seen {
        if {[llength [$member getBTerms]] == 0} {
            lappend members $member
        }
    }
    foreach name [dict keys $seen] {
        dict set ::trees $name $members
    }
    return $members
}

# The net of the tree and its old pin nearest to a point
proc nearest_tap {net point} {
    set best ""
    foreach member [buffer_tree $net] {
        foreach iterm [$member getITerms] {
            set inst [$iterm getInst]
            if {![is_start $inst]} {
                continue
            }
            set span [distance [location $inst] $point]
            if {$best eq "" || $span < [lindex $best 0]} {
                set best [list $span $member [location $inst]]
            }
        }
    }
    return $best
}

# The old signal on an input pin of a new cell, as a net of the start, or the
# port of a deferred connection; empty where a new cell drives the pin
proc old_signal {inst iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        if {[$net isSpecial]} {
            return ""
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                return [expr {[is_start [$other getInst]] ? $net : ""}]
            }
        }
        return [expr {[llength [$net getBTerms]] ? $net : ""}]
    }
    set key [list [$inst getName] [[$iterm getMTerm] getName]]
    if {[dict exists $::deferred_ports $key]} {
        return [[$::block findBTerm [dict get $::deferred_ports $key]] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Places against the old signals
# ----------------------------------------------------------------------------

# Each new cell is placed against the pins it is wired to: the other pins of
# nets that new cells drive, and the old pins of the buffer tree of each old
# signal that it reads. A cell that reads old signals stands on a pin of one
# of their trees, the one with the least wire to the other trees (each
# weighted above all the rest together) and then to its new neighbours; a
# cell that reads none moves to the middle of its neighbours, a little at a
# time, so that a chain drifts as a whole towards its taps. A long wire
# then hangs on a new driver, which may be sized, rather than on an old one.
proc tree_points {net} {
    set members [buffer_tree $net]
    set key [[lindex $members 0] getName]
    if {![dict exists $::tree_points $key]} {
        set points {}
        foreach member $members {
            foreach iterm [$member getITerms] {
                if {[is_start [$iterm getInst]]} {
                    lappend points [location [$iterm getInst]]
                }
            }
        }
        dict set ::tree_points $key [lsort -unique $points]
    }
    return [dict get $::tree_points $key]
}

proc nearest_span {points point} {
    set best ""
    foreach other $points {
        set span [distance $other $point]
        if {$best eq "" || $span < $best} {
            set best $span
        }
    }
    return $best
}

set trees [dict create]
set tree_points [dict create]
set deferred_ports [dict create]
foreach item $deferred {
    lassign $item inst pin kind value
    if {$kind eq "port"} {
        dict set deferred_ports [list [$inst getName] $pin] $value
    }
}
for {set pass 0} {$pass < 60} {incr pass} {
    set shift 0
    dict for {name inst} $new_cells {
        set here [dict get $places $name]
        set neighbours {}
        set old_trees {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set signal [old_signal $inst $iterm]
                if {$signal ne ""} {
                    if {[llength [buffer_tree $signal]]} {
                        lappend old_trees [tree_points $signal]
                    }
                    continue
                }
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[$iterm isInputSignal] && ![$other isOutputSignal]} {
                    continue
                }
                lappend neighbours [expr {[dict exists $places [$neighbour getName]]
                                          ? [dict get $places [$neighbour getName]] : [location $neighbour]}]
            }
        }
        if {[llength $old_trees]} {
            set weight [expr {[llength $neighbours] + 1}]
            set best ""
            foreach candidate [lsort -unique [concat {*}$old_trees]] {
                set cost 0
                foreach points $old_trees {
                    set cost [expr {$cost + $weight * [nearest_span $points $candidate]}]
                }
                foreach point $neighbours {
                    set cost [expr {$cost + [distance $point $candidate]}]
                }
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $candidate]
                }
            }
            set point [lindex $best 1]
        } elseif {[llength $neighbours]} {
            set x 0
            set y 0
            foreach point $neighbours {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            set point [list [expr {$x / [llength $neighbours]}] [expr {$y / [llength $neighbours]}]]
        } else {
            continue
        }
        set shift [expr {$shift + [distance $point $here]}]
        dict set places $name $point
    }
    if {$shift == 0} {
        break
    }
}
puts "eco_layout: places settled after [expr {$pass + 1}] passes"

# Old signals are taken from the nearest net of their buffer trees
set retapped 0
dict for {name inst} $new_cells {
    set here [dict get $places $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set signal [old_signal $inst $iterm]
        if {$signal eq ""} {
            continue
        }
        set tap [nearest_tap $signal $here]
        if {$tap ne "" && [lindex $tap 1] ne $net} {
            attach $inst [[$iterm getMTerm] getName] [lindex $tap 1]
            incr retapped
        }
    }
}
puts "eco_layout: $retapped inputs moved to a nearer net of their buffer tree"
dict for {name inst} $new_cells {
    set here [dict get $places $name]
    set spans {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set signal [old_signal $inst $iterm]
        if {$signal ne ""} {
            set tap [nearest_tap $signal $here]
            if {$tap ne ""} {
                lappend spans "[[$iterm getMTerm] getName]=[expr {[lindex $tap 0] / $dbu}]"
            }
        }
    }
    puts [format "eco_layout: place %s %.0f %.0f, old inputs at %s" $name \
              [expr {[lindex $here 0] / double($dbu)}] [expr {[lindex $here 1] / double($dbu)}] $spans]
}

# ============================================================================
# Ports, constants and clocks
# ============================================================================

# A port is taken from the net of its buffer tree nearest to the new pin, so
# that the port keeps only buffers as loads
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set port_buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set ties 0
set port_buffers 0
foreach item $deferred {
    lassign $item inst pin kind value
    set here [dict get $places [$inst getName]]
    switch -- $kind {
        port {
            set bterm [$block findBTerm $value]
            if {$bterm eq "NULL"} {
                error "eco_layout: no port $value"
            }
            set net  [$bterm getNet]
            set best [nearest_tap $net $here]
            # A port read only through inverters (pwdata[0]) gets a buffer of
            # its own beside them, because every port must meet a buffer first
            if {$best eq ""} {
                set buffer [odb::dbInst_create $block $port_buffer_master "eco_port_buffer_[incr port_buffers]"]
                dict set new_cells [$buffer getName] $buffer
                set first_load [[lindex [$net getITerms] 0] getInst]
                dict set places [$buffer getName] [location $first_load]
                attach $buffer A $net
                set best [list 0 [output_net $buffer X "eco_port_net_$port_buffers"]]
            }
            attach $inst $pin [lindex $best 1]
        }
        constant {
            set tie [odb::dbInst_create $block $tie_master "eco_tie_[incr ties]"]
            dict set new_cells [$tie getName] $tie
            dict set places [$tie getName] $here
            attach $inst $pin [output_net $tie [expr {$value ? "HI" : "LO"}] "eco_tie_net_$ties"]
        }
        clock {
            set best ""
            foreach {peer peer_pin} $value {
                set peer_inst [$block findInst $peer]
                if {$peer_inst eq "NULL" || [[$peer_inst findITerm $peer_pin] getNet] eq "NULL"} {
                    continue
                }
                set span [distance [location $peer_inst] $here]
                if {$best eq "" || $span < [lindex $best 0]} {
                    set best [list $span $peer_inst $peer_pin]
                }
            }
            if {$best eq ""} {
                error "eco_layout: no placed register shares the clock of [$inst getName]"
            }
            lassign $best span peer_inst peer_pin
            attach $inst $pin [[$peer_inst findITerm $peer_pin] getNet]
        }
    }
}

# ============================================================================
# Scan
# ============================================================================

# A new scan flop goes into its chain just ahead of the nearest scan flop on
# the same clock, and takes that flop's scan enable
set scan_en [$block findNet scan_en]
set stitched 0
foreach inst $new_registers {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set here [dict get $places [$inst getName]]
    set clock_net [[$inst findITerm CLK] getNet]
    set best ""
    foreach edit $edits {
        if {[lindex $edit 0] ne "clock" || [lindex $edit 1] ne [$inst getName]} {
            continue
        }
        foreach {peer peer_pin} [lrange $edit 3 end] {
            set peer_inst [$block findInst $peer]
            if {$peer_inst eq "NULL" || [$peer_inst findITerm SCD] eq "NULL"} {
                continue
            }
            set span [distance [location $peer_inst] $here]
            if {$best eq "" || $span < [lindex $best 0]} {
                set best [list $span $peer_inst]
            }
        }
    }
    if {$best eq ""} {
        error "eco_layout: no scan flop on the clock of [$inst getName]"
    }
    set next [lindex $best 1]
    set chain_net [[$next findITerm SCD] getNet]
    attach $inst SCD $chain_net
    attach $inst SCE [[$next findITerm SCE] getNet]
    attach $next SCD [output_net $inst Q "[$inst getName]_scan_Q"]
    puts "eco_layout: [$inst getName] stitched ahead of [$next getName]"
    incr stitched
}

# Each chain is walked from its scan input through the buffers and inverters
# that repair put in, and the chain list is written again
proc chain_members {chain} {
    set members {}
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set end [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    while {$net ne $end} {
        set next ""
        set front [list $net]
        set seen {}
        while {$next eq "" && [llength $front]} {
            set current [lindex $front 0]
            set front [lrange $front 1 end]
            if {[dict exists $seen $current]} {
                continue
            }
            dict set seen $current 1
            if {$current eq $end} {
                set next $end
                break
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next $inst
                    break
                }
                if {[$iterm isInputSignal]
                    && [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend front [$output getNet]
                        }
                    }
                }
            }
        }
        if {$next eq ""} {
            error "eco_layout: chain $chain breaks after [llength $members] flops"
        }
        if {$next eq $end} {
            break
        }
        lappend members $next
        set net [[$next findITerm Q] getNet]
    }
    return $members
}

set chain_list [open $::env(ECO_CHAINS)]
set chain_lines [split [string trim [read $chain_list]] "\n"]
close $chain_list
set chain_file [open $out/scan_chains.txt w]
foreach line $chain_lines {
    lassign $line chain clock
    set members [chain_members $chain]
    puts $chain_file [format "%2d %-8s %5d %s %s" $chain $clock [llength $members] \
                          [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $chain_file

# ============================================================================
# Sweep
# ============================================================================

# A cell whose outputs nothing reads any more is removed, and so on back
# through its inputs. Antenna diodes do not count as readers.
proc readers {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            incr count
        }
    }
    return $count
}

proc is_diode {inst} {
    return [string match *__diode_* [[$inst getMaster] getName]]
}

set swept   0
set pending [dict values $touched]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[catch {$net getName}] || [$net isSpecial] || [readers $net] > 0} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_diode $inst]} {
            odb::dbInst_destroy $inst
            incr swept
            continue
        }
        if {[$master isSequential] || [$master getType] ne "CORE" || ![$iterm isOutputSignal]} {
            continue
        }
        set read 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [readers [$output getNet]] > 0} {
                set read 1
            }
        }
        if {$read} {
            continue
        }
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {$input_net ne "NULL" && ![$input_net isSpecial] && [$input isInputSignal]} {
                dict set touched [$input_net getName] $input_net
                lappend pending $input_net
            }
        }
        dict unset new_cells [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "eco_layout: $removed registers removed, $swept cells swept"

# ============================================================================
# Placement
# ============================================================================

# Every start cell is locked while the new ones are legalized beside their
# loads, then set back to placed
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Repair may change only the nets that the change touched, and only by new
# buffers and the sizes of new cells. Every start cell and every other net is
# held as dont_touch for the call. Touched nets that the start holds (the
# reset trees) are freed for it, so that a far new load can get a buffer.
proc within_change {script} {
    set held_cells {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::cells [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    set held_nets {}
    set freed_nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set open [dict exists $::touched [$net getName]]
        if {!$open && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        } elseif {$open && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend freed_nets $net
        }
    }
    puts "eco_layout: repair open to [dict size $::touched] nets, [llength $freed_nets] of them freed, [llength $held_cells] cells held"
    uplevel 1 $script
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    foreach net $freed_nets {
        catch {$net setDoNotTouch 1}
    }
}

# A new cell that drives a long new wire takes a stronger size of its kind
# before repair, so that repair need not buffer a wire that a new driver can
# carry. The length is the half perimeter of the net's pins at their places.
set sized 0
dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            set member [$other getInst]
            set point [expr {[dict exists $places [$member getName]]
                             ? [dict get $places [$member getName]] : [location $member]}]
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
        set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set size [expr {$length > $::env(ECO_SIZE_4) ? 4 : ($length > $::env(ECO_SIZE_2) ? 2 : 0)}]
        set master_name [[$inst getMaster] getName]
        if {$size && [regexp {^(.*_)([0-9]+)$} $master_name -> stem current] && $current < $size} {
            set stronger [$db findMaster $stem$size]
            if {$stronger ne "NULL"} {
                $inst swapMaster $stronger
                incr sized
                puts [format "eco_layout: %s drives %.0f um, %s to %s" $name $length $master_name $stem$size]
            }
        }
    }
}
puts "eco_layout: $sized new cells sized for their wires"

dict for {name inst} $new_cells {
    lassign [dict get $places $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
global_connect
legalize

# ============================================================================
# Repair
# ============================================================================

# Only what the change needs. Timing is repaired only where the change left a
# path short of the base flow's margin, because repair_timing -hold also pads
# endpoints anywhere in the block that meet hold narrowly (RSZ-9495).
global_route -start_incremental
within_change {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
set setup_worst [worst_slack -max -corner ss]
set hold_worst  [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
puts [format "eco_layout: edited setup WNS %.3f at ss, hold WNS %.3f" $setup_worst $hold_worst]
within_change {
    if {$setup_worst < $::env(SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves
    }
    if {$hold_worst < $::env(HOLD_MARGIN)} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_cell_moves
    }
}
legalize

# Wires of every touched net, and of every net on a new, resized or moved
# cell, are routed again
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[dict exists $cells $name]
        && [dict get $cells $name] eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_layout: [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $report/eco_layout_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# A new load far from an old driver only shows its slew once routed, so the
# routed change is extracted and repaired once more
foreach {corner rules} $::env(EXTRACTION_RULES) {
    extract_parasitics -ext_model_file $rules
    write_spef $out/routed_$corner.spef
}
foreach {corner rules} $::env(EXTRACTION_RULES) {
    read_spef -corner $corner $out/routed_$corner.spef
}
set routed_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/eco_routed_drv.rpt
global_route -start_incremental
within_change {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
legalize
set repaired {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $routed_cells [$inst getName]]
        && [dict get $routed_cells [$inst getName]] eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set repaired [$net getName] $net
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $repaired {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_layout: [dict size $repaired] nets routed again after the routed repair"
global_route -end_incremental
if {[dict size $repaired]} {
    detailed_route -output_drc $report/eco_layout_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
set antennas [ant::antenna_violation_count]

# Long rerouted nets can break the antenna rules again
if {$antennas > 0} {
    puts "eco_layout: $antennas antenna violations after routing, diodes added"
    global_route -start_incremental
    within_change {
        repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
    }
    legalize
    global_route -end_incremental
    detailed_route -output_drc $report/eco_layout_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $report/eco_layout_antenna.rpt
set antennas [ant::antenna_violation_count]
set markers  [detailed_route_num_drvs]

# ============================================================================
# Result
# ============================================================================

set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
        puts "eco_layout: added $name [[$inst getMaster] getName]"
        continue
    }
    set box [$inst getBBox]
    lassign [dict get $cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        puts "eco_layout: resized $name $master to [[$inst getMaster] getName]"
    }
    if {$x != [$box xMin] || $y != [$box yMin]} {
        incr moved
        puts "eco_layout: moved $name"
    }
}
set gone 0
dict for {name value} $cells {
    if {[$block findInst $name] eq "NULL"} {
        incr gone
        puts "eco_layout: removed $name [lindex $value 0]"
    }
}
puts "eco_layout: cells added $added, removed $gone, resized $resized, moved $moved"
puts "eco_layout: $markers router violations, $antennas antenna violations"

if {$markers > 0 || $antennas > 0} {
    error "eco_layout: the routed change is not clean"
}
write_db  $out/eco_layout.odb
write_def $out/eco_layout.def
