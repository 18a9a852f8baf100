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

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Hold every cell of the released top as it is, so that the repair sizes only the patch's cells and
# adds buffers. Resizing released cells moved them and rerouted their nets and their neighbours'.
set held {}
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_PREFIX)* [$inst getName]] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[$inst getName] in $::env(ECO_REGISTERS)} continue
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
    if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} break

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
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
set antennas [check_antennas -report_file $results/reports/2_repair_antenna.rpt]
puts "route: $antennas antenna violations"
save_stage 2_repair
