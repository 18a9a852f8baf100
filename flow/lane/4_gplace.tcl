# Lane global placement

source flow/common/stage.tcl
read_libraries
read_db $results/3_scan_swap.odb
read_constraints

# The lane routes on M1 to M6; the top has M7 over it.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 4_gplace
