# Top placement and repair

source flow/common/stage.tcl
read_libraries
read_db $results/5_scan_stitch.odb
read_constraints
read_sdc $::env(LANE_BUDGET_SDC)

# Place again with the chains in, from where the cells stand.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
global_placement -timing_driven -incremental {*}$::env(PLACE_OPTIONS) -density $::env(PLACE_DENSITY)
if {$::env(PORT_PULL)} {
    source flow/top/port_pull.tcl
}

# Buffer the ports, then repair slew, load and fan-out, and setup at the slow corner.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $results/reports/6_place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $results/reports/6_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/6_place_electrical.txt
puts [format "place: setup slack %.1f ps, hold slack %.1f ps, total negative slack %.1f ps at SS" \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max]]

# Utilisation over both levels. The lane abstract holds no cells, so each lane counts with the
# area that its own placement measured, cells and key SRAM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
set lanes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getName] eq "ime_lane"} {
        incr lanes
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set lane_area [expr {$lanes * $::env(LANE_AREA)}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilisation [expr {100.0 * ($cell_area + $sram_area + $lane_area) / $core_area}]
set area_report [open $results/reports/6_place_area.txt w]
puts $area_report [format "top cells and taps  %9.0f um2" $cell_area]
puts $area_report [format "top SRAMs           %9.0f um2" $sram_area]
puts $area_report [format "lanes               %9.0f um2 (%d, cells and key SRAM)" $lane_area $lanes]
puts $area_report [format "core                %9.0f um2" $core_area]
puts $area_report [format "utilisation         %9.1f %% flat" $utilisation]
close $area_report
puts [format "place: utilisation %.1f%% flat, top cells %.0f um2" $utilisation $cell_area]

save_stage 6_place

# Route globally once to see the congestion; the routes are not kept.
global_route -congestion_report_file $results/reports/6_place_congestion.rpt -allow_congestion -verbose
puts "place: congestion report in $results/reports/6_place_congestion.rpt"

save_netlists 6_place
