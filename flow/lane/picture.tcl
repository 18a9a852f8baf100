# Lane layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS)/11_final.def

# Hide the signal and supply wires and the fillers, so that the cells and the clock tree show.
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground "Instances/Physical/Fill cell"} {
    lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(RESULTS)/$::env(DESIGN).png
