# Timing repair of the patched top on its routed wires

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/top/eco_route.tcl
read_corner_libraries {ss ff}
read_db $results/1_patch.odb
set ::clock_tree_built 1
read_constraints
read_sdc $::env(LANE_BUDGET_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach corner {ss ff} {
    read_spef -corner $corner $results/1_patch.spef
}
report_corners 2_repair_before

proc pin_location {pin} {
    set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
    return [centre [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]]
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Take the names of the added registers from the edits. They keep their RTL names, not the prefix.
set handle [open $::env(ECO_EDITS)]
set registers [lmap {line name} [regexp -all -line -inline {^eco_register \{([^\}]+)\}} [read $handle]] {set name}]
close $handle

# Hold every cell of the released top as it is, so that the repair sizes only the patch's cells and
# adds buffers. Resizing released cells moved them and rerouted their nets and their neighbours'.
set held {}
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_PREFIX)* [$inst getName]] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[$inst getName] in $registers} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
puts "eco: [llength $held] released cells held"

# Repair setup, then hold, with the margins of the routed top's own ECO, on the extracted wires,
# in rounds that each route and extract the changed cells again. Each repair runs only where its
# margin is missed, since hold repair also pads endpoints that meet it narrowly, and the released
# top already carries that padding.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set setup [tcl::mathfunc::min {*}[lmap corner {ss ff} {worst_slack -max -corner $corner}]]
    set hold [tcl::mathfunc::min {*}[lmap corner {ss ff} {worst_slack -min -corner $corner}]]
    puts [format "eco: round %d, setup %.1f ps and hold %.1f ps before the repair" $round $setup $hold]
    if {$round > 1 && $setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} break

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    # Put the patch's loads of a net over the routed top's slew aim behind a buffer of their own. A
    # reused net can gain many loads of the patch, and its driver is held.
    if {$round == 1} {
        set_max_transition $::env(ECO_MAX_SLEW) [current_design]
        with_output_to_variable text {report_check_types -max_slew -violators}
        set over {}
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
            set pin [get_pins -quiet $name]
            if {$pin eq ""} continue
            dict set over [get_full_name [get_nets -of_objects $pin]] 1
        }
        foreach name [dict keys $over] {
            set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
            set loads [lsearch -all -inline -glob [lmap pin $loads {get_full_name $pin}] $::env(ECO_PREFIX)*]
            if {![llength $loads]} {
                puts "eco: $name over the slew aim, with no load of the patch"
                continue
            }
            set x 0
            set y 0
            foreach load $loads {
                lassign [pin_location [get_pins $load]] load_x load_y
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
            }
            set dbu [$block getDbUnitsPerMicron]
            set x [expr {double($x) / [llength $loads] / $dbu}]
            set y [expr {double($y) / [llength $loads] / $dbu}]
            set buffer [insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins [get_pins $loads] -location [list $x $y] \
                -buffer_name $::env(ECO_PREFIX)_slew -net_name $::env(ECO_PREFIX)_slew_net]
            puts "eco: [get_full_name $buffer] drives the [llength $loads] loads of the patch on $name"
        }
    }
    if {$setup < $::env(ECO_SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence {size buffer}
    }
    if {$hold < $::env(ECO_HOLD_MARGIN)} {
        repair_hold $::env(ECO_HOLD_MARGIN)
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $name
        }
    }
    puts "eco: round $round, [llength $changed] cells new or resized"
    if {![llength $changed]} {
        global_route -end_incremental
        break
    }
    reroute $changed 2_repair
    extract_wires 2_repair
}
foreach inst $held {
    $inst setDoNotTouch 0
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed
    }
}
puts "eco: $changed cells new or resized by the repair in all"
report_corners 2_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/2_repair_electrical.txt
set antennas [check_antennas -report_file $results/reports/2_repair_antenna.rpt]
puts "route: $antennas antenna violations"
save_stage 2_repair
