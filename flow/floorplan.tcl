# ----------------------------------------------------------------------------
# floorplan.tcl  Die, macros, pins and taps of heze_demod
# ----------------------------------------------------------------------------

source flow/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(SDC_FUNC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc area_um2 {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# ============================================================================
# Area
# ============================================================================

foreach lib [$db getLibs] {
    set found [$lib findSite $::env(SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_w     [$site getWidth]
set row_h      [$site getHeight]
set sram       [$db findMaster $::env(SRAM_NAME)]
set sram_w     [$sram getWidth]
set sram_h     [$sram getHeight]
set tap        [$db findMaster $::env(TAP_CELL)]
set plain_rule "(^|\\.)$::env(SCAN_PLAIN_STAGE)(\\$|$)"

set macro_area 0.0
set cell_area  0.0
set scan_area  0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [area_um2 $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    set name [$master getName]
    if {[regexp {^(sky130_fd_sc_hd__)(e?df.*)$} $name -> prefix base]
        && ![regexp $plain_rule [$inst getName]]} {
        set twin [$db findMaster "${prefix}s$base"]
        if {$twin ne "NULL"} {
            set scan_area [expr {$scan_area + [area_um2 $twin] - [area_um2 $master]}]
        }
    }
}
if {[llength $macros] != 10} {
    error "floorplan: expected 10 SRAM macros, found [llength $macros]"
}

# Taps stand in every row, one every two tap distances, staggered
set tap_share [expr {[area_um2 $tap] / (2.0 * $::env(TAP_DISTANCE) * $row_h / $dbu)}]
set target    [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($macro_area + $cell_area + $scan_area - $tap_share * $macro_area) / ($target - $tap_share)}]

puts [format "floorplan: macros %.0f um2, cells %.0f um2, scan %.0f um2, taps %.2f%%, core %.0f um2" \
          $macro_area $cell_area $scan_area [expr {100 * $tap_share}] $core_area]

# ============================================================================
# Outline
# ============================================================================

# Width from the macro rows: three ring macros with two gaps, the bbf channel
# and the output-buffer column. Height from the area.
set ring_gap [expr {round([to_dbu $::env(RING_GAP)] / double($site_w)) * $site_w}]
set channel  [expr {round([to_dbu $::env(CHANNEL_WIDTH)] / double($site_w)) * $site_w}]
set core_w   [expr {4 * $sram_w + 2 * $ring_gap + $channel}]
set core_h   [expr {int(ceil([to_dbu $core_area] * double($dbu) / $core_w / $row_h)) * $row_h}]

set grid     [to_dbu $::env(MACRO_GRID)]
set offset   [to_dbu $::env(MACRO_GRID_OFFSET)]
set strip    [to_dbu $::env(NORTH_STRIP)]
set pair_gap [to_dbu $::env(COLUMN_PAIR_GAP)]
set min_h    [expr {4 * $sram_h + [to_dbu $::env(COLUMN_GAP)] + 2 * $pair_gap + $strip + 3 * $grid}]
if {$core_h < $min_h} {
    set core_h [expr {int(ceil(double($min_h) / $row_h)) * $row_h}]
    puts "floorplan: the column sets the height, so utilization ends below target"
}
set aspect [expr {double($core_w) / $core_h}]
if {$aspect > $::env(ASPECT_MAX)} {
    error [format "floorplan: aspect %.2f over %s" $aspect $::env(ASPECT_MAX)]
}

# The south row is flush with the core edge and its top edge must sit on the
# macro grid. The core edge is on a row, so the row whose offset to the grid
# is least is taken within ten rows of the margin.
set macro_y0 0
set best $grid
set first_row [expr {int(ceil(double([to_dbu $::env(CORE_MARGIN)]) / $row_h))}]
for {set row $first_row} {$row < $first_row + 10} {incr row} {
    set edge [expr {$row * $row_h}]
    set lift [expr {(($offset - $edge - $sram_h) % $grid + $grid) % $grid}]
    if {$lift < $best} {
        set best     $lift
        set core_y0  $edge
        set macro_y0 [expr {$edge + $lift}]
    }
}
set core_x0 [expr {int(ceil(double([to_dbu $::env(CORE_MARGIN)]) / $site_w)) * $site_w}]
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set die_x1  [expr {$core_x1 + $core_x0}]
set die_y1  [expr {$core_y1 + $core_x0}]

initialize_floorplan -site $::env(SITE) \
    -die_area  [list 0 0 [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]] \
    -core_area [list [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] \
                     [expr {$core_x1 / double($dbu)}] [expr {$core_y1 / double($dbu)}]]
make_tracks

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.2f" \
          [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}] \
          [expr {$core_w / double($dbu)}] [expr {$core_h / double($dbu)}] $aspect]

# ============================================================================
# Macros
# ============================================================================

# Port 0 pins lie on the macro's bottom and left edges. The rows face their
# bottom edges to the carrier logic between them and their left edges to a
# ring gap. The column faces its left edges to the channel and its bottom
# edges to the gap in its middle or to the space between a pair.
proc place_sram {pattern orient x_left y_bottom} {
    set matches {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "floorplan: $pattern matches [llength $matches] instances"
    }
    set inst [lindex $matches 0]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {$x_left - [$box xMin]}] [expr {$y_bottom - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-4s at %.3f %.3f" [$inst getName] $orient \
              [expr {$x_left / double($::dbu)}] [expr {$y_bottom / double($::dbu)}]]
}

proc grid_below {top} {
    return [expr {$::offset + (($top - $::offset) / $::grid) * $::grid}]
}

proc grid_above {top} {
    return [expr {$::offset + (($top - $::offset + $::grid - 1) / $::grid) * $::grid}]
}

set x_ring0   $core_x0
set x_ring1   [expr {$x_ring0 + $sram_w + $ring_gap}]
set x_ring2   [expr {$x_ring1 + $sram_w + $ring_gap}]
set x_column  [expr {$core_x1 - $sram_w}]
set top_north [grid_below [expr {$core_y1 - $strip}]]
set y_north   [expr {$top_north - $sram_h}]

place_sram *u_ring0.u_macro MY   $x_ring0 $y_north
place_sram *u_ring1.u_macro MY   $x_ring1 $y_north
place_sram *u_ring2.u_macro R0   $x_ring2 $y_north
place_sram *u_ring3.u_macro R180 $x_ring0 $macro_y0
place_sram *u_ring4.u_macro R180 $x_ring1 $macro_y0
place_sram *u_ring5.u_macro MX   $x_ring2 $macro_y0

set y_obuf0 $y_north
set y_obuf2 [expr {[grid_below [expr {$y_obuf0 - $pair_gap}]] - $sram_h}]
set y_obuf1 $macro_y0
set y_obuf3 [expr {[grid_above [expr {$y_obuf1 + 2 * $sram_h + $pair_gap}]] - $sram_h}]
set column_gap [expr {$y_obuf2 - $y_obuf3 - $sram_h}]
if {$column_gap < [to_dbu $::env(COLUMN_GAP)]} {
    error [format "floorplan: column gap %.1f um under %s" [expr {$column_gap / double($dbu)}] $::env(COLUMN_GAP)]
}

place_sram *u_obuf0.u_macro R0 $x_column $y_obuf0
place_sram *u_obuf2.u_macro R0 $x_column $y_obuf2
place_sram *u_obuf3.u_macro MX $x_column $y_obuf3
place_sram *u_obuf1.u_macro MX $x_column $y_obuf1

# ============================================================================
# Channel keep-out
# ============================================================================

# Logic would fill the bbf channel and crowd its routes. A soft blockage keeps
# global placement out of it but for the two bbf stages at its ends, and
# leaves room for the repeaters of the middle segment.
set channel_x0  [expr {$x_ring2 + $sram_w}]
set channel_end [to_dbu $::env(CHANNEL_END)]
set keep_out [odb::dbBlockage_create $block $channel_x0 [expr {$core_y0 + $channel_end}] \
                  $x_column [expr {$core_y1 - $channel_end}]]
$keep_out setSoft

# ============================================================================
# Pins
# ============================================================================

proc span {edge from to} {
    return [format "%s:%.2f-%.2f" $edge [expr {$from / double($::dbu)}] [expr {$to / double($::dbu)}]]
}

set between_rows_y0 [expr {$macro_y0 + $sram_h}]
set column_gap_y0   [expr {$y_obuf3 + $sram_h}]

# dsp_clk enters above the gap between ring macros 1 and 2, which lies over
# the centroid of its loads, so that its tree drops through the gap into the
# core. Left to the pin placer, the pin moved with each netlist, and one
# above ring macro 2 cost 1.2 ns of insertion round the macro.
set dsp_clk_x [expr {($x_ring2 - $ring_gap / 2) / double($dbu)}]
place_pin -pin_name dsp_clk -layer met2 -location [list $dsp_clk_x [expr {$die_y1 / double($dbu)}]] \
    -pin_size {0.14 0.485} -force_to_die_boundary

set_io_pin_constraint -pin_names {adc_clk adc_data*} \
    -region [span left $between_rows_y0 $y_north]
set_io_pin_constraint -pin_names {dec_clk sym_data* sym_first sym_valid sym_ready} \
    -region [span right $column_gap_y0 $y_obuf2]
set_io_pin_constraint -pin_names {bbf_in*}  -region [span bottom $channel_x0 $x_column]
set_io_pin_constraint -pin_names {bbf_out*} -region [span top $channel_x0 $x_column]
set_io_pin_constraint \
    -pin_names {pclk paddr* psel penable pwrite pwdata* prdata* pready pslverr stop_ack*
                dsp_clk adc_rst_n dsp_rst_n dec_rst_n presetn test_mode scan_en scan_in* scan_out*} \
    -region [span top {*}[lmap edge $::env(NORTH_PIN_SPAN) {to_dbu $edge}]]
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20

# ============================================================================
# Regions
# ============================================================================

# Cells of a unit that must sit at one place are kept in a box there. Other
# cells may share the box.
proc region {name pattern x0 y0 x1 y1} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set members 0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $region addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "floorplan: region $name: no instance matches $pattern"
    }
    puts [format "floorplan: region %-12s %5d cells in %.1f %.1f %.1f %.1f" $name $members \
              [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] \
              [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
}

proc pin_center {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# bbf stages at the two ends of the channel, so that the middle segment is
# one flop-to-flop path up the channel
region bbf_south $::env(BBF_SOUTH_STAGE) $channel_x0 $core_y0 $x_column [expr {$core_y0 + $channel_end}]
region bbf_north $::env(BBF_NORTH_STAGE) $channel_x0 [expr {$core_y1 - $channel_end}] $x_column $core_y1

# Each clock_control at its clock's entry. The dec_clk tree is rooted at the
# channel's mid-height, at the west end of the column gap that holds the dec
# pins, since the channel itself is kept free.
set control [to_dbu $::env(CONTROL_BOX)]
lassign [pin_center adc_clk] x y
region adc_control u_adc_control.* $core_x0 [expr {$y - $control / 2}] \
    [expr {$core_x0 + $control}] [expr {$y + $control / 2}]
lassign [pin_center dsp_clk] x y
region dsp_control u_dsp_control.* [expr {$x - $control / 2}] [expr {$core_y1 - $control}] \
    [expr {$x + $control / 2}] $core_y1
set middle [expr {($column_gap_y0 + $y_obuf2) / 2}]
region dec_control u_dec_control.* $x_column [expr {$middle - $control / 2}] \
    [expr {$x_column + $control}] [expr {$middle + $control / 2}]

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

report_design_area
write_db  $::env(FLOW_DIR)/floorplan.odb
write_def $::env(FLOW_DIR)/floorplan.def
