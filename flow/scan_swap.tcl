# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops to scan flops
# ----------------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/floorplan.odb
read_sdc $::env(SDC_FUNC)

set db         [ord::get_db]
set block      [ord::get_db_block]
set plain_rule "(^|\\.)$::env(SCAN_PLAIN_STAGE)(\\$|$)"
set scan_en    [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan_swap: no scan_en net"
}

# Swap by rebuilding
# The scan twin has two pins more, so the master cannot be swapped in place.
# Each flop is rebuilt under its own name with its nets and floorplan region,
# and the scan enable is joined now. The scan data pins are stitched after
# global placement.
set swapped 0
set plain   0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df.*)$} [$master getName] -> prefix base]} {
        continue
    }
    if {[regexp $plain_rule $name]} {
        incr plain
        continue
    }
    set twin [$db findMaster "${prefix}s$base"]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin of [$master getName]"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    if {$region ne "NULL"} {
        $region addInst $scan_inst
    }
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en
    incr swapped
}

puts "scan_swap: $swapped flops swapped, $plain synchronizer first stages left plain"

report_design_area
write_db  $::env(FLOW_DIR)/scan.odb
write_def $::env(FLOW_DIR)/scan.def
