# Top global placement

source flow/common/stage.tcl
read_libraries
read_db $results/2_pdn.odb
read_constraints

set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 3_gplace
