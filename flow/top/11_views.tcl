# Top timing view at one corner

source flow/common/stage.tcl
source flow/common/corners.tcl

# Load one corner alone. With several loaded, every view takes the slow clock-to-output.
set corner $::env(CORNER)
read_corner_libraries [list $corner]
read_db $results/10_final.odb
read_spef $results/$::env(DESIGN)_$corner.spef

# Copy the functional constraints without their driving cells, which the model would count into every arc.
set body [open constraints/ime.sdc]
set view_body $results/$::env(DESIGN)_views_body.sdc
set out [open $view_body w]
foreach line [split [read $body] \n] {
    if {![string match "set_driving_cell*" $line]} {
        puts $out $line
    }
}
close $body
close $out

# scan_en stays free, so that the view carries its arcs for a parent's shift mode.
set ::clock_tree_built 1
set ime_mode func
source $view_body
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

puts [format "views: %s mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival clk]]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $results/$::env(DESIGN)_$corner.lib
puts "views: wrote $results/$::env(DESIGN)_$corner.lib"
