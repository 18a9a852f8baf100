# Lane abstract and constraints for the top

source flow/common/stage.tcl
source flow/common/corners.tcl
read_corner_libraries {ss}
read_db $results/11_final.odb
read_spef $results/$::env(DESIGN)_ss.spef

write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN)_routed.lef
puts "views: wrote $results/$::env(DESIGN)_routed.lef"

# Write the functional constraints as the routed lane reads them, with the port budgets tied to
# the register that stands nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $results/$::env(DESIGN).sdc
puts "views: wrote $results/$::env(DESIGN).sdc"
