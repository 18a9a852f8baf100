# Interim lane timing view

source flow/common/stage.tcl
read_libraries
read_db $::env(LANE_DB)

# Drop the driving cells, because the model would count them into every arc from an input, and
# leave scan_en free, so that the view carries its arcs for the shift mode.
set source [open $::env(SDC_FILE)]
set view_sdc [open $results/$::env(DESIGN)_$::env(CORNER)_views.sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line] && ![string match "set_case_analysis *scan_en*" $line]} {
        puts $view_sdc $line
    }
}
close $source
close $view_sdc
read_sdc $results/$::env(DESIGN)_$::env(CORNER)_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNER)
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $results/$::env(DESIGN)_$corner.lib
puts "stage: wrote $results/$::env(DESIGN)_$corner.lib"
