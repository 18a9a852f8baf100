# Top global route

source flow/common/stage.tcl
source flow/common/corners.tcl
read_corner_libraries {ss ff}
read_db $results/7_cts.odb
# Read the constraints as after the tree, so that the port budgets count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# With the lane-port registers at their pins the budgets can be met by sizing, so the repair on
# the global routes may keep them too.
if {$::env(GROUTE_BUDGETS)} {
    read_sdc $::env(LANE_BUDGET_SDC)
}
set_extraction_rules_file -flow $::env(RCX_RULES)

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $results/reports/8_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 8_groute_first

# Repair setup, and hold where GROUTE_HOLD asks, on the routed wires, then route the changed nets
# again. repair_design is
# left out. On these wires it took 7,329 nets for long wires, added 29,925 buffers and left six
# times the negative slack (WNS -685 ps at SS against -71 ps without it).
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {$::env(GROUTE_HOLD)} {
    repair_hold
}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/8_groute_congestion.rpt

# Repair setup once more on the new routes. A net that the first routes led far round stays slow
# through the first round, and is routed anew only at its end.
foreach round $::env(GROUTE_ROUNDS) {
    estimate_parasitics -global_routing
    report_corners 8_groute_$round
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    if {$::env(GROUTE_HOLD)} {
        repair_hold
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $results/reports/8_groute_congestion.rpt
}

# Make the hold buffers of the lane-port paths again on the settled routes.
if {$::env(GROUTE_HOLD) && $::env(PORT_UNHOLD)} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    source flow/top/port_unhold.tcl
    repair_hold
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $results/reports/8_groute_congestion.rpt
}

# Look for antenna faults on the global routes. The platform's LEF has no antenna rules and the
# kit no diode cell, so there is nothing to repair with; a count above 0 stops the flow.
set antennas [check_antennas -report_file $results/reports/8_groute_antenna.rpt]
puts "route: $antennas antenna violations after global routing"
if {$antennas > 0} {
    error "route: $antennas antenna violations"
}

estimate_parasitics -global_routing
report_clock_tree 8_groute
report_corners 8_groute
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/8_groute_electrical.txt
report_design_area

# Write the netlist and the estimated wires, so that the lane ports can be timed flat at this stage.
estimate_parasitics -global_routing -spef_file $results/8_groute.spef
write_verilog -remove_cells {TAPCELL*} $results/8_groute.v

save_stage 8_groute
