# Top lane-input sizing on the routed wires

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/top/eco_route.tcl
read_corner_libraries {ss ff}
read_db $results/9b_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Resize the launch cells that the flat sizing chose and kept (flow/top/port_sizing.tcl).
source $::env(SIZING_CHANGES)
global_route -start_incremental
set changed {}
foreach entry $sized {
    lassign $entry lane port before after changes
    foreach change $changes {
        lassign $change name old new
        set cell [get_cells $name]
        if {[get_property $cell ref_name] ne $old} {
            error "ports: $name is [get_property $cell ref_name], not $old as sized"
        }
        replace_cell $cell $new
        lappend changed $name
        puts [format "eco: %s/%s: %s %s to %s, flat %.1f to %.1f ps" $lane $port $name $old $new $before $after]
    }
}

# Legalise and route the resized cells again, or close the incremental route unchanged.
if {[llength $changed]} {
    reroute $changed 9c_ports
} else {
    global_route -end_incremental
}
extract_wires 9c_ports

set antennas [check_antennas -report_file $results/reports/9c_ports_antenna.rpt]
puts "route: $antennas antenna violations after the sizing"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/9c_ports_electrical.txt
report_corners 9c_ports

save_stage 9c_ports
