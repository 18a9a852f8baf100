# Top global placement

source flow/common/stage.tcl
read_libraries
read_db $results/3_scan_swap.odb
read_constraints
read_sdc $::env(LANE_BUDGET_SDC)

# Keep the lane-port registers in front of their lanes.
if {$::env(PORT_REGION_DEPTH) > 0} {
    source flow/top/port_regions.tcl
}

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)

save_stage 4_gplace
