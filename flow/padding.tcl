# ----------------------------------------------------------------------------
# padding.tcl  Placement padding of the cells that break npc.2
# ----------------------------------------------------------------------------

# The list comes from the kit's cell layouts (flow/npc_cells.py). Both sides
# are padded, because a mirrored cell has its step on the other side.
set npc_list [open $::env(NPC_CELLS)]
set npc_padded 0
foreach line [split [read $npc_list] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set_placement_padding -masters [lindex $line 0] -left 1 -right 1
    incr npc_padded
}
close $npc_list
if {$npc_padded == 0} {
    error "padding: no cell in $::env(NPC_CELLS)"
}
puts "padding: $npc_padded masters padded by one site on each side"
