# Top abstract and constraints

source flow/common/stage.tcl
source flow/common/corners.tcl
read_corner_libraries {ss}
read_db $results/10_final.odb

write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN).lef
puts "views: wrote $results/$::env(DESIGN).lef"

# Write the functional constraints as the routed top reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $results/$::env(DESIGN).sdc
puts "views: wrote $results/$::env(DESIGN).sdc"
