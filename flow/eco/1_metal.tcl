# Metal-only ECO on the routed top

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/top/eco_route.tcl
read_corner_libraries {ss ff}
read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep every route while the wiring changes. Cells and fill stay where they are.
global_route -start_incremental

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
        lappend touched $net
    }
}

proc db_net {name} {
    set net [db_object findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is not in the database"
    }
    return $net
}

proc db_cell {name} {
    set inst [db_inst $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name is not in the database"
    }
    return $inst
}

# The edits, as the spare mapping wrote them
proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_disconnect {name pin} {
    set iterm [[db_cell $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
}

proc eco_reconnect {name pin net} {
    set iterm [[db_cell $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [db_net $net]
    touch [db_net $net]
}

# Free each pin of a spare from its tie net and join it to the patch's net.
set taken {}
proc eco_spare {name pins} {
    global taken
    set inst [db_cell $name]
    if {![string match spare_* $name]} {
        error "eco: $name is no spare cell"
    }
    # A spare and its tie net are kept from the repairs, which also bars edits: lift that first,
    # and keep the tie net held again afterwards.
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $name has no pin $pin"
        }
        set old [$iterm getNet]
        set held 0
        if {$old ne "NULL"} {
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
        }
        touch $old
        $iterm disconnect
        if {$held} {
            $old setDoNotTouch 1
        }
        $iterm connect [db_net $net]
        touch [db_net $net]
    }
    lappend taken $inst
}

set cells_before [llength [$block getInsts]]
source $::env(ECO_EDITS)
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the edits changed the number of cells"
}
puts "eco: [llength $taken] spares taken, [llength $touched] nets touched"

# Drop the nets that the edits left without pins.
set dropped 0
set kept {}
foreach net $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
    } else {
        lappend kept $net
    }
}
set touched $kept
puts "eco: $dropped nets dropped"

# Route every touched net again, the rest kept, and no cell moved.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach inst $taken {
    lassign [centre [$inst getBBox]] x y
    puts [format "eco: %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
global_route -end_incremental -congestion_report_file $results/reports/1_metal_congestion.rpt
lassign [split $::env(ROUTING_LAYERS) -] bottom top
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $results/reports/1_metal_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    set report [open $results/reports/1_metal_drc.rpt]
    set count [regexp -all {violation type} [read $report]]
    close $report
    puts "eco: detailed route call $call leaves $count violations"
    if {$count == 0} break
}
if {$count > 0} {
    error "eco: $count violations left after detailed routing"
}

# Extract the routed wires and time both corners.
extract_wires 1_metal
report_corners 1_metal
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/1_metal_electrical.txt
set antennas [check_antennas -report_file $results/reports/1_metal_antenna.rpt]
puts "route: $antennas antenna violations"
save_stage 1_metal
