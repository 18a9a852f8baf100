# Metal-only ECO on the routed top: the edits
#
# The spares' pins are freed and the nets joined as the spare mapping wrote them. Every touched net
# loses its wires; the other nets keep theirs. The stage writes its database, its DEF and the list of
# touched nets, which 1_route.tcl routes with every other net held, and 1_metal.tcl splices back.

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/top/eco_route.tcl
read_corner_libraries {ss ff}
read_db $::env(START_DB)

# The base's setup slack at SS on its own extracted wires, as this flow reads it: a touched net on a
# path below it after the trial route is routed with its neighbours free (1_route.tcl).
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner [file dirname $::env(START_DB)]/$::env(DESIGN)_$corner.spef
}
set base_wns [worst_slack -max -corner ss]
set file [open $results/1_edit_base_wns.txt w]
puts $file $base_wns
close $file
puts [format "eco: the base's setup WNS at SS is %.1f ps" $base_wns]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set touched {}
set lost {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
        lappend touched $net
    }
}

# a net that loses a pin, whose old wire would be left hanging
proc lose {net} {
    global lost
    touch $net
    if {$net ne "NULL" && $net ni $lost} {
        lappend lost $net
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
    lose [$iterm getNet]
    $iterm disconnect
}

proc eco_reconnect {name pin net} {
    set iterm [[db_cell $name] findITerm $pin]
    lose [$iterm getNet]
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
        lose $old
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

# Take the wires off every touched net that lost a pin. A net that only gained pins keeps its wire,
# which the router extends to them. Cells, fill and every other wire stay as they are.
set kept 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        if {$net in $lost} {
            odb::dbWire_destroy $wire
        } else {
            incr kept
        }
    }
}
puts "eco: $kept touched nets only gained pins and keep their wires"
foreach inst $taken {
    lassign [centre [$inst getBBox]] x y
    puts [format "eco: %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set list [open $results/1_edit_nets.txt w]
foreach net $touched {
    puts $list [$net getName]
}
close $list
puts "eco: [llength $touched] nets to route, listed in $results/1_edit_nets.txt"
save_stage 1_edit
