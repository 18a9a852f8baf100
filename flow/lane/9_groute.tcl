# Lane global route

source flow/common/stage.tcl
source flow/common/corners.tcl
read_corner_libraries {ss ff}
read_db $results/8_cts.odb
read_built_constraints

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $results/reports/9_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 9_groute_first

# Repair on the routed wires, then route the changed nets again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/9_groute_congestion.rpt

estimate_parasitics -global_routing
report_clock_tree 9_groute
report_corners 9_groute
report_design_area

save_stage 9_groute
