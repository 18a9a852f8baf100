# Top slew repair on the routed wires

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/top/eco_route.tcl
read_corner_libraries {ss ff}
read_db $results/9_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Extract the routed wires, one model for both corners.
extract_wires 9b_eco
report_corners 9b_eco_routed

# Aim under the cells' own limit, because sign-off extracts the wires again on its own.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
report_check_types -max_slew -violators > $results/reports/9b_eco_slew_before.txt

# Return the nets that hold a pin over the slew aim, each with its pins over the aim.
proc slew_nets {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set nets {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+} $line -> name slew]} continue
        set net [get_full_name [get_nets -of_objects [get_pins $name]]]
        dict lappend nets $net $name
        puts [format "eco: %s at %.1f ps on net %s" $name $slew $net]
    }
    return $nets
}

# Return the middle of the far edge of a routed wire that goes round a macro, if it strays more
# than the given distance outside its pins.
proc detour_point {net least} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set span [$wire getBBox]
    set pins [$net getTermBBox]
    set middle_x [expr {([$span xMin] + [$span xMax]) / 2}]
    set middle_y [expr {([$span yMin] + [$span yMax]) / 2}]
    set sides [list \
        [list [expr {[$span yMax] - [$pins yMax]}] $middle_x [$span yMax]] \
        [list [expr {[$pins yMin] - [$span yMin]}] $middle_x [$span yMin]] \
        [list [expr {[$span xMax] - [$pins xMax]}] [$span xMax] $middle_y] \
        [list [expr {[$pins xMin] - [$span xMin]}] [$span xMin] $middle_y]]
    lassign [lindex [lsort -integer -decreasing -index 0 $sides] 0] excess x y
    if {$excess < $least} {
        return {}
    }
    return [list $x $y]
}

# Return the macro whose outline holds a point, if any.
proc macro_at {x y} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return $inst
        }
    }
    return ""
}

proc pin_location {pin} {
    set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
    return [centre [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer again every port that meets logic directly, as sign-off asks. Setup repair can take a
# port's buffer out when it rebuffers the port's loads.
global_route -start_incremental
set changed {}
foreach port [get_ports -filter "direction == input || direction == output"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net]]
    set bare 0
    foreach cell $cells {
        if {![string match BUF* [get_property $cell ref_name]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set buffer [insert_buffer -buffer_cell $::env(ECO_BUFFER) -net $net -buffer_name eco_port -net_name eco_port_net]
    lappend changed [get_full_name $buffer]
    puts "eco: [get_full_name $port] buffered by [get_full_name $buffer]"
}
if {[llength $changed]} {
    reroute $changed 9b_eco
    extract_wires 9b_eco
} else {
    global_route -end_incremental
}

# Repair the lane ports against their budgets on the extracted wires, where global routing repaired
# them too: setup first, then hold, each as the routes of the changed cells stand. Global routing
# left some ports a few picoseconds out, and the routed wires move them again.
if {$::env(GROUTE_BUDGETS)} {
    read_sdc $::env(LANE_BUDGET_SDC)
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence {size buffer}
    repair_hold $::env(ECO_HOLD_MARGIN)
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
    }
    puts "eco: [llength $changed] cells new or resized on the lane-port budgets"
    if {[llength $changed]} {
        reroute $changed 9b_eco
        extract_wires 9b_eco
    } else {
        global_route -end_incremental
    }
    report_corners 9b_eco_ports
}

# Mend the nets in rounds, each routed and extracted again, since a new buffer that the legaliser
# moves far from its mark can leave a long wire of its own.
set nets [slew_nets]
set round 0
while {[dict size $nets] && $round < $::env(ECO_ROUNDS)} {
    incr round
    puts "eco: round $round, [dict size $nets] nets over $::env(ECO_MAX_SLEW) ps"

    # Keep the routes of every other net while the cells change.
    global_route -start_incremental

    # Give each net a buffer midway between its driver and the loads over the aim (all loads if
    # the driver is), which halves the wire that either cell drives, and turn a buffer that drives
    # the net into the strongest of its kind.
    set changed {}
    dict for {name over} $nets {
        set net [get_nets $name]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set loads [get_pins $over -filter "direction == input"]
        if {[llength $loads] < [llength $over]} {
            set loads [get_pins -of_objects $net -filter "direction == input"]
        }
        if {[llength $driver] != 1 || ![llength $loads] || [sta::is_clock [lindex $driver 0]]} {
            puts "eco: $name skipped, not a data net with one driver and loads"
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set strong 0
        if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_([RL])$} $master -> flavour] && ![[db_inst [get_full_name $cell]] isFixed]} {
            set stronger BUFx12f_ASAP7_75t_$flavour
            if {$master ne $stronger} {
                replace_cell [get_full_name $cell] $stronger
                puts "eco: [get_full_name $cell] $master to $stronger"
            }
            lappend changed [get_full_name $cell]
            set strong 1
        }

        lassign [pin_location $driver] driver_x driver_y
        set load_x 0
        set load_y 0
        foreach load $loads {
            lassign [pin_location $load] x y
            set load_x [expr {$load_x + $x}]
            set load_y [expr {$load_y + $y}]
        }
        set load_x [expr {$load_x / [llength $loads]}]
        set load_y [expr {$load_y / [llength $loads]}]
        set x [expr {($driver_x + $load_x) / 2}]
        set y [expr {($driver_y + $load_y) / 2}]

        # Where the router led the wire round a macro, put the buffer at the far side of the
        # detour, which splits the wire in halves. Where the middle lies on a macro that the wire
        # crosses, put it beside the loads behind a strong driver, and beside the driver if that
        # is a gate. The legaliser would push it to the nearest free row, often the wrong side.
        set detour [detour_point [db_object findNet $name] [expr {round($::env(ECO_DETOUR) * $dbu)}]]
        if {[llength $detour]} {
            lassign $detour x y
        } elseif {[macro_at $x $y] ne ""} {
            if {$strong} {
                set x [expr {$load_x + ($driver_x - $load_x) / 10}]
                set y [expr {$load_y + ($driver_y - $load_y) / 10}]
            } else {
                set x [expr {$driver_x + ($load_x - $driver_x) / 10}]
                set y [expr {$driver_y + ($load_y - $driver_y) / 10}]
            }
        }
        set x [expr {double($x) / $dbu}]
        set y [expr {double($y) / $dbu}]
        set buffer [insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $loads -location [list $x $y] \
            -buffer_name eco_slew -net_name eco_slew_net]
        lappend changed [get_full_name $buffer]
        puts [format "eco: %s drives %d loads of %s from %.1f %.1f" [get_full_name $buffer] [llength $loads] $name $x $y]
    }

    reroute $changed 9b_eco
    extract_wires 9b_eco
    set nets [slew_nets]
}
puts "eco: [dict size $nets] nets over $::env(ECO_MAX_SLEW) ps after $round rounds"

set antennas [check_antennas -report_file $results/reports/9b_eco_antenna.rpt]
puts "route: $antennas antenna violations after the repair"

report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/9b_eco_electrical.txt
report_corners 9b_eco

save_stage 9b_eco
write_verilog -remove_cells {TAPCELL*} $results/9b_eco.v
puts "stage: wrote $results/9b_eco.v and the extraction $results/9b_eco.spef"
