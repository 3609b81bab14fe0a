# ----------------------------------------------------------------------------
# read_handoff_model.tcl  Timing model read into a timing session
# ----------------------------------------------------------------------------

set corner $::env(READ_CORNER)
read_liberty $::env(HANDOFF)/heze_demod_$corner.lib

set cell [get_lib_cells heze_demod_$corner/heze_demod]
set roles {}
set ports {}
foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
    dict set ports [get_name [$arcs to]] 1
}

puts "read_handoff_model: $corner [llength [get_lib_pins -of_objects $cell]] pins,\
      [dict size $ports] with an arc"
dict for {role count} $roles {
    puts [format "  %-24s %5d" $role $count]
}
