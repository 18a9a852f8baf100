# Top clock arrival by pin

source flow/common/stage.tcl
source flow/common/corners.tcl
set stage $::env(CLOCK_STAGE)
set corner $::env(CORNER)
read_corner_libraries [list $corner]
read_db $::env(CLOCK_DB)

# Read the constraints as the stage reads them once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {$stage eq "7_cts"} {
    set ::env(LANE_PORT_HOLD) $::env(CTS_PORT_HOLD)
    read_sdc $::env(LANE_BUDGET_SDC)
} elseif {$stage eq "8_groute" && $::env(GROUTE_BUDGETS)} {
    read_sdc $::env(LANE_BUDGET_SDC)
}

# Take the wires from the SPEF where one is given, else from the placement estimate that the tree
# stage makes from the extraction rules.
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "clock: $stage $corner wires from $::env(CLOCK_SPEF)"
} else {
    set_extraction_rules_file -flow $::env(RCX_RULES)
    estimate_parasitics -placement
    puts "clock: $stage $corner wires from the placement estimate by the extraction rules"
}

# Collect the clock pins by kind. Registers are the rising-edge flops, without the macros and the
# clock gates, which have pins of their own.
set pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || $master eq $::env(LANE_MASTER) || [string match ICG* $master]} continue
    lappend pins register $pin
}
foreach sram $::env(SRAM_MASTERS) {
    foreach cell [get_cells -quiet -filter "ref_name == $sram" *] {
        lappend pins sram [get_pins [get_full_name $cell]/clk]
    }
}
foreach cell [get_cells -filter "ref_name == $::env(LANE_MASTER)" *] {
    lappend pins lane [get_pins [get_full_name $cell]/clk]
}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    lappend pins gate [get_pins [get_full_name $cell]/CLK]
}

# Write the early and late arrival of the rising clock at each pin, and their midpoint, in ps.
set csv [open $::env(CLOCK_CSV) w]
puts $csv "stage,corner,kind,pin,early_ps,late_ps,arrival_ps"
set count [dict create]
set total [dict create]
foreach {kind pin} $pins {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no rising arrival of clk at $name"
    }
    set arrival [expr {($early + $late) / 2.0}]
    puts $csv [format "%s,%s,%s,\"%s\",%.3f,%.3f,%.3f" $stage $corner $kind $name $early $late $arrival]
    dict incr count $kind
    dict set total $kind [expr {[dict exists $total $kind] ? [dict get $total $kind] + $arrival : $arrival}]
}
close $csv

# Report the means by kind. The registers' mean must agree with the flow's own measure, which the
# port budgets count from.
dict for {kind number} $count {
    puts [format "clock: %s %s %d %s pins, mean arrival %.1f ps" $stage $corner $number $kind \
        [expr {[dict get $total $kind] / $number}]]
}
set mean [expr {[dict get $total register] / [dict get $count register]}]
set flow_mean [mean_clock_arrival clk]
puts [format "clock: %s %s mean arrival at the registers %.2f ps, %.2f ps by the flow's measure" $stage $corner $mean $flow_mean]
if {abs($mean - $flow_mean) > 0.5} {
    error "clock: the registers' mean differs from the flow's by more than 0.5 ps"
}
puts "clock: wrote $::env(CLOCK_CSV)"
