# Lane detailed route

source flow/common/stage.tcl
source flow/common/corners.tcl
read_corner_libraries {ss ff}
read_db $results/9_groute.odb
read_built_constraints

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $results/reports/10_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] 1] -verbose 1

# Check the routed wires against the antenna rules of the technology LEF.
set antennas [check_antennas -report_file $results/reports/10_route_antenna.rpt]
puts "route: $antennas antenna violations"

save_stage 10_route
