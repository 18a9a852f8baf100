# Metal-only ECO on the routed top: the routed wires spliced into the edited database
#
# 1_edit.tcl made the edits; 1_route.tcl routed the touched nets (ROUTE_STEM 1_trial: all of them with
# every other net held; 1_metal: the critical ones first with their neighbours free). Here their wires,
# and those of the neighbours that the router moved, are written into the edited database step by step
# as the router encoded them, so that no other net's wiring changes. The stage is saved under its stem.

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/top/eco_route.tcl
read_corner_libraries {ss ff}
read_db $results/1_edit.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set list [open $results/1_edit_nets.txt]
set touched [split [string trim [read $list]] "\n"]
close $list
# The untouched nets whose wires the routing stage changed lose their wires too.
set stem $::env(ROUTE_STEM)
set list [open $results/${stem}_moved.txt]
set released [split [string trim [read $list]] "\n"]
close $list
foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in $touched} {
        error "eco: moved net $name is not an untouched net of the edited database"
    }
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $released] untouched nets were routed again"

proc tech_layer {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "eco: no layer $name"
    }
    return $layer
}

set spliced {}
set encoder [odb::new_dbWireEncoder]
proc eco_wire {name steps} {
    global block tech encoder spliced touched released
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: routed net $name is not in the edited database"
    }
    if {$name ni $touched && $name ni $released} {
        error "eco: routed net $name is neither touched nor freed"
    }
    # A net that only gained pins kept its wire through the edits; the router's wire replaces it.
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    foreach step $steps {
        set args [lrange $step 1 end]
        switch -- [lindex $step 0] {
            path {
                lassign $args layer type rule
                if {$rule eq ""} {
                    $encoder newPath [tech_layer $layer] $type
                } else {
                    set ndr [$block findNonDefaultRule $rule]
                    if {$ndr eq "NULL"} {
                        error "eco: no non-default rule $rule"
                    }
                    $encoder newPath [tech_layer $layer] $type [$ndr getLayerRule [tech_layer $layer]]
                }
            }
            point {
                if {[llength $args] != 2} {
                    error "eco: net $name has a point with an extension, which the splice does not carry"
                }
                $encoder addPoint {*}$args
            }
            techvia {
                set via [$tech findVia [lindex $args 0]]
                if {$via eq "NULL"} {
                    error "eco: no technology via [lindex $args 0]"
                }
                $encoder addTechVia $via
            }
            via {
                set via [$block findVia [lindex $args 0]]
                if {$via eq "NULL"} {
                    error "eco: no block via [lindex $args 0]"
                }
                $encoder addVia $via
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                lassign $args inst pin
                set iterm [[$block findInst $inst] findITerm $pin]
                if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
                    error "eco: pin $inst/$pin of net $name is not on it"
                }
                $encoder addITerm $iterm
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $args 0]]
            }
            default {
                error "eco: unknown wire step $step"
            }
        }
    }
    $encoder end
    lappend spliced $name
}
source $results/${stem}_routes.tcl

# Every touched net with two pins or more has its wire now, and only those.
set missing 0
foreach name [concat $touched $released] {
    set net [$block findNet $name]
    if {$name ni $spliced && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "eco: touched net $name has no wire"
        incr missing
    }
}
if {$missing > 0} {
    error "eco: $missing touched nets were not routed"
}
puts "eco: [llength $spliced] routed nets spliced into the edited database"

# Extract the routed wires and time both corners.
extract_wires $stem
report_corners $stem
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/${stem}_electrical.txt
set antennas [check_antennas -report_file $results/reports/${stem}_antenna.rpt]
puts "route: $antennas antenna violations"

# The touched nets on paths below the base's worst setup slack at SS: after the trial route, these
# are routed again with their neighbours free.
set file [open $results/1_edit_base_wns.txt]
set base_wns [string trim [read $file]]
close $file
set critical {}
foreach name $touched {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
        error "eco: timing has no net $name"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} continue
    set slack [get_property $driver slack_max]
    if {$slack ne "INF" && $slack < $base_wns} {
        lappend critical $name
    }
}
set file [open $results/${stem}_critical.txt w]
foreach name $critical {
    puts $file $name
}
close $file
puts [format "eco: %d touched nets on paths below the base's %.1f ps, listed in %s" [llength $critical] $base_wns \
    $results/${stem}_critical.txt]
save_stage $stem
