# ----------------------------------------------------------------------------
# abstract.tcl  Routable LEF abstract of the routed block
# ----------------------------------------------------------------------------

read_db $::env(FLOW_DIR)/final.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

set signal_layers {li1 met1 met2 met3 met4}
set supply_layer  met5

# ============================================================================
# Rectangle arithmetic
# ============================================================================

# Boxes are {x0 y0 x1 y1} in database units. A cut at the left or right edge
# of the block is best taken out as columns, one at the bottom or top as rows,
# so that the pieces beside a row of pins stay long strips.
proc subtract {boxes cut by_columns} {
    lassign $cut cx0 cy0 cx1 cy1
    set result {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend result $box
            continue
        }
        set ix0 [expr {max($x0, $cx0)}]
        set iy0 [expr {max($y0, $cy0)}]
        set ix1 [expr {min($x1, $cx1)}]
        set iy1 [expr {min($y1, $cy1)}]
        if {$by_columns} {
            set pieces [list [list $x0 $y0 $ix0 $y1] [list $ix1 $y0 $x1 $y1] \
                            [list $ix0 $y0 $ix1 $iy0] [list $ix0 $iy1 $ix1 $y1]]
        } else {
            set pieces [list [list $x0 $y0 $x1 $iy0] [list $x0 $iy1 $x1 $y1] \
                            [list $x0 $iy0 $ix0 $iy1] [list $ix1 $iy0 $x1 $iy1]]
        }
        foreach piece $pieces {
            lassign $piece px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
                lappend result $piece
            }
        }
    }
    return $result
}

proc microns {value} {
    set text [format %.3f [expr {double($value) / $::dbu}]]
    regsub {\.?0+$} $text {} text
    return $text
}

proc rect_line {box} {
    return "        RECT [join [lmap value $box {microns $value}] { }] ;"
}

# ============================================================================
# Pins and their openings
# ============================================================================

# Each signal pin is left open on its own layer, widened by the layer's
# minimum spacing on every side inside the outline, so that a wire of minimum
# width can run onto it from outside the block. The routed block keeps every
# other net that far from the pin, so the opening hides no foreign metal.
set openings [dict create]
set pins     {}
set supplies {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set kind [$bterm getSigType]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lappend shapes [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    if {$kind in {POWER GROUND}} {
        lappend supplies [list $bterm $shapes]
        continue
    }
    lappend pins [list $bterm $shapes]
    foreach shape $shapes {
        lassign $shape layer box
        lassign $box x0 y0 x1 y1
        set spacing [[$tech findLayer $layer] getSpacing]
        set opening [list [expr {max($x0 - $spacing, [$die xMin])}] [expr {max($y0 - $spacing, [$die yMin])}] \
                         [expr {min($x1 + $spacing, [$die xMax])}] [expr {min($y1 + $spacing, [$die yMax])}]]
        set by_columns [expr {$x0 <= [$die xMin] || $x1 >= [$die xMax]}]
        dict lappend openings $layer [list $opening $by_columns]
    }
}

# ============================================================================
# Antenna figures
# ============================================================================

# Gate and diffusion areas of every cell pin on the port's net, from the
# cell views. The SRAM's views carry no antenna figures, so a port net that
# reaches an SRAM pin directly stops the script.
proc antenna_areas {net} {
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
            error "abstract: port net [$net getName] reaches [$master getName], which has no antenna figures"
        }
        set mterm [$iterm getMTerm]
        if {[$mterm hasDefaultAntennaModel]} {
            foreach pair [[$mterm getDefaultAntennaModel] getGateArea] {
                set gate [expr {$gate + [lindex $pair 0]}]
            }
        }
        foreach pair [$mterm getDiffArea] {
            set diffusion [expr {$diffusion + [lindex $pair 0]}]
        }
    }
    return [list $gate $diffusion]
}

# ============================================================================
# Obstructions
# ============================================================================

# li1 to met4 are obstructed over the whole block but for the pin openings
set obstructions [dict create]
foreach layer $signal_layers {
    set boxes [list $die_box]
    if {[dict exists $openings $layer]} {
        foreach item [dict get $openings $layer] {
            lassign $item opening by_columns
            set boxes [subtract $boxes $opening $by_columns]
        }
    }
    dict set obstructions $layer $boxes
}

# On met5 only the straps are obstructed, apart from their supply pins, so
# that the chip's grid can run between them
set straps {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_layer} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
}
foreach supply $supplies {
    foreach shape [lindex $supply 1] {
        lassign $shape layer box
        if {$layer ne $supply_layer} {
            error "abstract: supply pin [[lindex $supply 0] getName] on $layer"
        }
        set straps [subtract $straps $box 1]
    }
}
dict set obstructions $supply_layer $straps

# ============================================================================
# LEF
# ============================================================================

set out [open $::env(ABSTRACT_LEF) w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS\n    DATABASE MICRONS $dbu ;\nEND UNITS\n"

set top [$block getName]
puts $out "MACRO $top"
puts $out "    CLASS BLOCK ;"
puts $out "    ORIGIN 0 0 ;"
puts $out "    FOREIGN $top 0 0 ;"
puts $out "    SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

set antenna_pins 0
foreach pin $pins {
    lassign $pin bterm shapes
    set name [$bterm getName]
    puts $out "    PIN $name"
    puts $out "        DIRECTION [$bterm getIoType] ;"
    puts $out "        USE [$bterm getSigType] ;"
    lassign [antenna_areas [$bterm getNet]] gate diffusion
    if {$gate > 0} {
        puts $out "        ANTENNAMODEL OXIDE1 ;"
        puts $out [format "        ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diffusion > 0} {
        puts $out [format "        ANTENNADIFFAREA %.4f ;" $diffusion]
    }
    if {$gate > 0 || $diffusion > 0} {
        incr antenna_pins
    }
    foreach shape $shapes {
        lassign $shape layer box
        puts $out "        PORT\n            LAYER $layer ;\n    [rect_line $box]\n        END"
    }
    puts $out "    END $name"
}

foreach supply $supplies {
    lassign $supply bterm shapes
    set name [$bterm getName]
    puts $out "    PIN $name"
    puts $out "        DIRECTION INOUT ;"
    puts $out "        USE [$bterm getSigType] ;"
    foreach shape $shapes {
        lassign $shape layer box
        puts $out "        PORT\n            LAYER $layer ;\n    [rect_line $box]\n        END"
    }
    puts $out "    END $name"
}

puts $out "    OBS"
set counts {}
foreach layer [concat $signal_layers $supply_layer] {
    set boxes [lsort -index 0 -integer [lsort -index 1 -integer [dict get $obstructions $layer]]]
    puts $out "        LAYER $layer ;"
    foreach box $boxes {
        puts $out "    [rect_line $box]"
    }
    lappend counts "$layer [llength $boxes]"
}
puts $out "    END"
puts $out "END $top\n\nEND LIBRARY"
close $out

puts "abstract: [llength $pins] signal pins, $antenna_pins with antenna figures, [llength $supplies] supplies"
puts "abstract: obstruction rectangles [join $counts {, }]"
