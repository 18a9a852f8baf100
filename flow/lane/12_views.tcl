# Lane timing view at one corner

source flow/common/stage.tcl
source flow/common/corners.tcl

# Load one corner alone. With several loaded, every view takes the slow clock-to-output.
set corner $::env(CORNER)
read_corner_libraries [list $corner]
read_db $results/11_final.odb
read_spef $results/$::env(DESIGN)_$corner.spef

# The view's constraints have no driving cells, which the model would count into every arc.
set ::clock_tree_built 1
read_sdc $results/$::env(DESIGN)_views.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

puts [format "views: %s mean clock arrival at the registers %.1f ps" $corner [mean_clock_arrival clk]]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $results/$::env(DESIGN)_$corner.lib
puts "views: wrote $results/$::env(DESIGN)_$corner.lib"
