# Top global placement

source flow/common/stage.tcl
read_libraries
read_db $results/3_scan_swap.odb
read_constraints
read_sdc $::env(LANE_BUDGET_SDC)

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
global_placement -timing_driven {*}$::env(PLACE_OPTIONS) -density $::env(PLACE_DENSITY) -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)

# Registers that serve one lane pin alone go to that pin, before the chains are stitched by place.
if {$::env(PORT_PULL)} {
    source flow/top/port_pull.tcl
}

save_stage 4_gplace
