# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of heze_demod
# ----------------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/scan.odb

set power  $::env(POWER_NET)
set ground $::env(GROUND_NET)

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net $power  -pin_pattern {^VPWR$} -power
add_global_connection -net $power  -pin_pattern {^VPB$}
add_global_connection -net $ground -pin_pattern {^VGND$} -ground
add_global_connection -net $ground -pin_pattern {^VNB$}
add_global_connection -net $power  -inst_pattern {.*u_macro} -pin_pattern {^vccd1$}
add_global_connection -net $ground -inst_pattern {.*u_macro} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power -ground $ground

# ============================================================================
# Core grid
# ============================================================================

# met4 straps stop at each macro's halo, since the macro obstructs met1 to
# met4. met5 runs over everything and carries the supply in from the edges.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP_MET4_WIDTH) \
    -pitch $::env(STRAP_MET4_PITCH) -offset [expr {$::env(STRAP_MET4_PITCH) / 2.0}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP_MET5_WIDTH) \
    -pitch $::env(STRAP_MET5_PITCH) -offset [expr {$::env(STRAP_MET5_PITCH) / 2.0}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ============================================================================
# SRAM grid
# ============================================================================

# Over each SRAM the grid is met5 only. The core met5 straps run on over the
# macro and the SRAM grid adds the via4 onto its met4 supply stripes along the
# left and right edges. A met4 grid there would lie inside the macro's met4
# obstruction and short, and met5 straps of the SRAM grid alone were cut off
# from the core straps by the halo.
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
    -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ============================================================================
# Supply pins at the strap ends
# ============================================================================

# The chip grid meets the met5 straps at the west and east die edges, so each
# strap is a pin only over its last few microns at either end. Fed there,
# the static drop includes the length of the straps.
set block [ord::get_db_block]
set pin_length [expr {round($::env(SUPPLY_PIN_LENGTH) * [$block getDefUnits])}]
set die [$block getDieArea]
foreach net_name [list $power $ground] {
    set bterm [$block findBTerm $net_name]
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    # Each strap comes as its whole length and two squares at its ends
    set ends 0
    foreach strap $straps {
        lassign $strap layer x_min y_min x_max y_max
        if {$x_min != [$die xMin] && $x_max != [$die xMax]} {
            error "pdn: $net_name pin at y $y_min touches no die edge"
        }
        if {$x_min != [$die xMin] || $x_max != [$die xMax]} {
            continue
        }
        foreach {x_from x_to} [list $x_min [expr {$x_min + $pin_length}] [expr {$x_max - $pin_length}] $x_max] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $x_from $y_min $x_to $y_max
            $bpin setPlacementStatus FIRM
            incr ends
        }
    }
    if {$ends == 0} {
        error "pdn: no $net_name strap reaches both die edges"
    }
    puts "pdn: $net_name pins at $ends strap ends"
}

check_power_grid -net $power
check_power_grid -net $ground

write_db  $::env(FLOW_DIR)/pdn.odb
write_def $::env(FLOW_DIR)/pdn.def
