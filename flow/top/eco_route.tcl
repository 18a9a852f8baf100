# Routed-top ECO procedures

# Write the extracted wires and read them back for each corner, because the kit's rules hold one
# model. The file stays, so that the last extraction of a stage can be timed flat.
proc extract_wires {stage} {
    global results
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/$stage.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $results/$stage.spef
    }
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the database instance or net (findInst, findNet) of a timing name. The database escapes
# brackets inside names.
proc db_object {command name} {
    set object [[ord::get_db_block] $command $name]
    if {$object eq "NULL"} {
        set object [[ord::get_db_block] $command [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

proc db_inst {name} {
    return [db_object findInst $name]
}

# Legalise the new and resized cells alone, the others locked where they stand, and route every
# net on them again, since their pins moved. Global routing must have been started incrementally
# before the cells changed.
proc reroute {changed stage} {
    global results
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [split $::env(ROUTING_LAYERS) -] bottom top
    set moving [lmap name $changed {db_inst $name}]
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst in $moving} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched {}
    foreach inst $moving {
        lassign [centre [$inst getBBox]] x y
        puts [format "eco: %s (%s) placed at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $touched} continue
            lappend touched $net
        }
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $moving] cells changed, [llength $touched] nets to route again"
    global_route -end_incremental -congestion_report_file $results/reports/${stage}_congestion.rpt

    # A call stops when its count of violations no longer falls, and a further call goes on from
    # its wires, as in the detailed route stage.
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $results/reports/${stage}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
            -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
        set report [open $results/reports/${stage}_drc.rpt]
        set count [regexp -all {violation type} [read $report]]
        close $report
        puts "eco: detailed route call $call leaves $count violations"
        if {$count == 0} break
    }
}
