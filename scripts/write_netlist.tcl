# ----------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a stage database
# ----------------------------------------------------------------------------

source flow/libraries.tcl
read_db $::env(NETLIST_DB)

# Taps and other cells without signal pins are left out
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$cell getName]
        }
    }
}

file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
