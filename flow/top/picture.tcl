# Top layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS)/$::env(STAGE).def

# Show the cells, the blocks and the clock tree. The supply wires and fillers hide them, and so do
# the signal wires unless PICTURE_ROUTING asks for them.
set hidden {Nets/Power Nets/Ground "Instances/Physical/Fill cell"}
if {![info exists ::env(PICTURE_ROUTING)]} {
    lappend hidden Nets/Signal Nets/Clock
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options $::env(RESULTS)/$::env(STAGE).png
