# Functional ECO on the routed top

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
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take the fill out, so that the new cells find room, and keep every route while the cells change.
remove_fillers
global_route -start_incremental

# Nets whose pins the edits change lose their wires before routing.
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

proc connect {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [db_net $name]
    $iterm connect $net
    touch $net
}

# The edits, as the patch generator wrote them
set added {}
set marks [dict create]
proc eco_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_disconnect {name pin} {
    set iterm [[db_cell $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
}

proc eco_split {name pin net} {
    set iterm [[db_cell $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    connect [db_cell $name] $pin $net
}

proc eco_cell {name master x y pins} {
    global added marks db
    set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name of $master"
    }
    foreach {pin net} $pins {
        connect $inst $pin $net
    }
    lappend added $inst
    dict set marks $name [list $x $y]
}

proc eco_register {name master pins neighbour} {
    global added marks db
    set inst [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] $name]
    foreach {pin net} $pins {
        connect $inst $pin $net
    }

    # Clock and scan enable of the neighbour, and a place in its chain just ahead of it
    set next [db_cell $neighbour]
    foreach pin {CLK SE} {
        set net [[$next findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set chain [[$next findITerm SI] getNet]
    [$inst findITerm SI] connect $chain
    touch $chain
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    puts "scan: $name stitched ahead of $neighbour on [$chain getName]"
    lappend added $inst
    dict set marks $name [[$next getBBox] xMin]\ [[$next getBBox] yMin]
}

proc eco_reconnect {name pin net} {
    set iterm [[db_cell $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    connect [db_cell $name] $pin $net
}

set removed 0
proc eco_remove {name} {
    global removed
    set inst [db_cell $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    incr removed
}

source $::env(ECO_EDITS)
global_connect
puts "eco: [llength $added] cells added, $removed removed, [llength $touched] nets touched"

# Drop the nets that the edits left without pins.
set dropped 0
foreach net $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
    }
}
set touched [lmap net $touched {expr {[catch {$net getName}] ? [continue] : $net}}]
puts "eco: $dropped nets dropped"

# Mark each new cell at the middle of the cells it connects to, and its generator's mark where it
# meets only new cells.
foreach pass {1 2} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm isClocked]} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || ($pass == 1 && $peer in $added)} continue
                if {[$peer getPlacementStatus] eq "NONE"} continue
                lassign [centre [$peer getBBox]] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        } else {
            lassign [dict get $marks [$inst getName]] x y
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# Legalise the new cells alone, and route every touched net again.
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
reroute [lmap inst $added {$inst getName}] 1_patch

# Extract the routed wires and time both corners.
extract_wires 1_patch
report_corners 1_patch
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/1_patch_electrical.txt
set antennas [check_antennas -report_file $results/reports/1_patch_antenna.rpt]
puts "route: $antennas antenna violations"
save_stage 1_patch
