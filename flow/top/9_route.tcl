# Top detailed route

source flow/common/stage.tcl
source flow/common/corners.tcl
read_corner_libraries {ss ff}
read_db $results/8_groute.odb
# Read the constraints as after the tree, so that the port budgets count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

lassign [split $::env(ROUTING_LAYERS) -] bottom top
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $results/reports/9_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Route again from these wires while violations are left. A call stops when its count no longer
# falls, which left 77 over the node cache on the first RTL and a single short on a later layout,
# and a further call can still close them.
for {set call 2} {$call <= 4} {incr call} {
    set report [open $results/reports/9_route_drc.rpt]
    set count [regexp -all {violation type} [read $report]]
    close $report
    puts "route: $count violations before call $call"
    if {$count == 0} break
    detailed_route -output_drc $results/reports/9_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
}
set report [open $results/reports/9_route_drc.rpt]
set count [regexp -all {violation type} [read $report]]
close $report
if {$count > 0} {
    error "route: $count violations left after detailed routing"
}

# Check the routed wires against the antenna rules of the technology LEF.
set antennas [check_antennas -report_file $results/reports/9_route_antenna.rpt]
puts "route: $antennas antenna violations"

save_stage 9_route
