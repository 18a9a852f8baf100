# Metal-only ECO on the routed top: the touched nets routed, their neighbours held
#
# A scratch session from the edited DEF (1_edit.tcl). The router rips up and reroutes the neighbours of
# any net that it routes, and only a special net does it leave alone. So the routing goes in two
# passes:
#  1. The critical touched nets (ROUTE_CRITICAL names their list: those on paths below the base's
#     worst setup slack after a trial route with every net held, written by 1_metal.tcl) are routed as in a full ECO, every neighbour free but the clock nets, so that they
#     take the layers and lengths that they would take in the full design. Each neighbour that the
#     router moves is kept with its new wire and counted.
#  2. Every other net, the first pass's included, is made special with its shapes as special wires,
#     and the remaining touched nets are routed around them. Where violations are left, the held
#     signal nets next to them are freed and routed again, never a clock net or a supply.
# The wires of all the nets routed are written out, for 1_metal.tcl to splice into the edited
# database.

source flow/common/stage.tcl
source flow/common/corners.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_corner_libraries {ss}
read_def $results/1_edit.def
# The constraints, so that global routing weighs the critical nets, as in the full design
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc read_names {path} {
    set file [open $path]
    set names [split [string trim [read $file]] "\n"]
    close $file
    return [lsearch -all -inline -not -exact $names ""]
}

set touched [dict create]
foreach name [read_names $results/1_edit_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: touched net $name is not in the edited DEF"
    }
    if {[$net isSpecial]} {
        error "eco: touched net $name is special"
    }
    dict set touched $name $net
}
set stem $::env(ROUTE_STEM)
set critical [expr {$::env(ROUTE_CRITICAL) eq "" ? {} : [read_names $::env(ROUTE_CRITICAL)]}]
foreach name $critical {
    if {![dict exists $touched $name]} {
        error "eco: critical net $name is not a touched net"
    }
}

# A wire as the encoder's steps, with pins named
set decoder [odb::new_dbWireDecoder]
proc wire_steps {net} {
    global decoder
    set name [$net getName]
    set steps {}
    $decoder begin [$net getWire]
    while {1} {
        set op [$decoder next]
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType] {}]
            } $odb::dbWireDecoder_POINT {
                lappend steps [concat point [$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend steps [concat point [$decoder getPoint_ext]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend steps [list techvia [[$decoder getTechVia] getName]]
            } $odb::dbWireDecoder_VIA {
                lappend steps [list via [[$decoder getVia] getName]]
            } $odb::dbWireDecoder_RECT {
                lappend steps [concat rect [$decoder getRect]]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                lappend steps [list bterm [[$decoder getBTerm] getName]]
            } $odb::dbWireDecoder_RULE {
                # A path's non-default rule, given after the path: the encoder takes it with the path.
                set last [lindex $steps end]
                if {[lindex $last 0] ne "path"} {
                    error "eco: net $name changes its rule inside a path, which the splice does not carry"
                }
                lset steps end 3 [[[$decoder getRule] getNonDefaultRule] getName]
            } $odb::dbWireDecoder_END_DECODE {
                break
            } default {
                error "eco: net $name has a wire step ($op) that the splice does not carry"
            }
    }
    return $steps
}

proc count_violations {report} {
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

# Hold a net: its wire becomes special wiring of the same shapes, rectangles and vias alike, and its
# own wire goes.
set item [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
proc hold_net {net} {
    global item shape shapes
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $item begin $wire
        while {[$item next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {$via eq "NULL"} {
                    error "eco: a via of net [$net getName] has no master"
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
lassign [split $::env(ROUTING_LAYERS) -] bottom top

# the wires written out at the end: touched nets, and untouched nets whose wires changed
set routes [dict create]
set moved {}

# Pass 1: the critical nets with every neighbour free. The other touched nets wait, special and
# unwired, so that this pass leaves them alone.
if {[llength $critical] > 0} {
    set before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $touched [$net getName]]} {
            dict set before [$net getName] [wire_steps $net]
        }
    }
    dict for {name net} $touched {
        if {$name ni $critical} {
            $net setSpecial
        }
    }
    # The clock nets are held in both passes: the tree's wiring stays as it is.
    set shapes 0
    set clocks 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
            dict unset before [$net getName]
            hold_net $net
            incr clocks
        }
    }
    puts "eco: pass 1 holds $clocks clock nets"
    global_route -congestion_report_file $results/reports/${stem}_route_congestion_1.rpt
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $results/reports/${stem}_route_drc_1.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
            -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
        set count [count_violations $results/reports/${stem}_route_drc_1.rpt]
        puts "eco: pass 1, detailed route call $call leaves $count violations"
        if {$count == 0} break
    }
    if {$count > 0} {
        error "eco: $count violations left after the first pass"
    }
    foreach name $critical {
        dict set routes $name [wire_steps [dict get $touched $name]]
    }
    dict for {name steps} $before {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} {
            error "eco: the first pass took the wire of $name"
        }
        set now [wire_steps $net]
        if {$now ne $steps} {
            dict set routes $name $now
            lappend moved $name
        }
    }
    unset before
    dict for {name net} $touched {
        if {$name ni $critical} {
            $net clearSpecial
        }
    }
    puts "eco: pass 1 routed [llength $critical] critical nets and moved [llength $moved] neighbours"
}

# Pass 2: hold every net but the touched nets still unrouted.
set waiting [dict create]
dict for {name net} $touched {
    if {$name ni $critical} {
        dict set waiting $name $net
    }
}
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $waiting [$net getName]]} continue
    hold_net $net
    incr held
}
puts "eco: pass 2 holds $held nets as special wiring ($shapes shapes) and routes [dict size $waiting] nets"

# Where the waiting nets cannot be routed clean, the held signal nets with a shape within $reach um
# of a violation that is left, on its layer or the next one up or down, are freed and routed again
# with them; never a clock net or a supply, nor a net of the first pass. Each further call reaches
# twice as far.
set released {}
proc release_near {report reach} {
    global block dbu released results tech waiting routes stem
    set boxes {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 name]} {
            set level [[$tech findLayer $name] getRoutingLevel]
            set box [lmap v [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]] {
                expr {round($v * $dbu)}
            }]
            lappend boxes [concat $box $level]
        }
    }
    close $file
    if {[llength $boxes] == 0} {
        error "eco: no violation box could be read from $report"
    }
    set freed {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $routes [$net getName]]} continue
        set near 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
                } else {
                    set levels [list [[$sbox getTechLayer] getRoutingLevel]]
                }
                foreach box $boxes {
                    lassign $box x1 y1 x2 y2 level
                    set close 0
                    foreach shape_level $levels {
                        if {abs($shape_level - $level) <= 1} {
                            set close 1
                        }
                    }
                    if {$close && [$sbox xMax] >= $x1 && [$sbox xMin] <= $x2 && [$sbox yMax] >= $y1 && [$sbox yMin] <= $y2} {
                        set near 1
                        break
                    }
                }
                if {$near} break
            }
            if {$near} break
        }
        if {$near} {
            lappend freed $net
        }
    }
    global_route -start_incremental
    foreach net $freed {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        dict set waiting [$net getName] $net
        lappend released [$net getName]
        puts "eco: net [$net getName] freed near the violations"
    }
    global_route -end_incremental -congestion_report_file $results/reports/${stem}_route_congestion_2.rpt
    return [llength $freed]
}

if {[dict size $waiting] > 0} {
    global_route -congestion_report_file $results/reports/${stem}_route_congestion_2.rpt
    for {set call 1} {$call <= 4} {incr call} {
        detailed_route -output_drc $results/reports/${stem}_route_drc_2.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
            -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
        set count [count_violations $results/reports/${stem}_route_drc_2.rpt]
        puts "eco: pass 2, detailed route call $call leaves $count violations"
        if {$count == 0 || $call == 4} break
        set reach [expr {0.25 * 2 ** ($call - 1)}]
        puts "eco: [release_near $results/reports/${stem}_route_drc_2.rpt $reach] held nets within $reach um freed for call [expr {$call + 1}]"
    }
    if {$count > 0} {
        error "eco: $count violations left after the second pass"
    }
}

dict for {name net} $waiting {
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco: net $name has no wire after routing"
        }
        continue
    }
    dict set routes $name [wire_steps $net]
}

# the untouched nets whose wires change, and every routed wire for the splice
set list [open $results/${stem}_moved.txt w]
foreach name [concat $moved $released] {
    puts $list $name
}
close $list
puts "eco: [llength $moved] neighbours moved by the first pass and [llength $released] freed in the second"
set out [open $results/${stem}_routes.tcl w]
puts $out "# Generated by flow/eco/1_route.tcl: the routed nets' wires, as the encoder's steps"
dict for {name steps} $routes {
    puts $out [list eco_wire $name $steps]
}
close $out
puts "eco: wrote [dict size $routes] routed nets to $results/${stem}_routes.tcl"
write_def $results/${stem}_routed.def
