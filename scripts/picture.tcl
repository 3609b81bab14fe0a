# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a stage's DEF
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Supply wiring hides the cells at this scale
set options {}
foreach control {Layers/met1 Layers/met4 Layers/met5 Layers/via Layers/via3 Layers/via4} {
    lappend options -display_option [list $control false]
}
save_image -resolution 2.5 {*}$options $::env(PICTURE_PNG)
