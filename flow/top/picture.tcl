# Top layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS)/$::env(STAGE).def

# cells and blocks only
set hidden {Nets/Signal Nets/Clock Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(RESULTS)/$::env(STAGE).png
