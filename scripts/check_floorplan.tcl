# Floorplan and scan check

set input $::env(CHECK_INPUT)
puts "check: $input"
if {[file extension $input] eq ".def"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $input
} else {
    read_db $input
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
    global failures
    puts "check: FAIL $message"
    incr failures
}

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Return a setting of the check, or its default where the level leaves it out.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# utilisation
# A hardened block counts with the area of its own cells and macros (CHECK_BLOCK_AREA, master:um2),
# because the utilisation is measured flat over both levels.
set block_areas [string map {: " "} [setting CHECK_BLOCK_AREA ""]]
set cell_area 0.0
set macros {}
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[dict exists $block_areas [$master getName]]} {
        set area [dict get $block_areas [$master getName]]
    }
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    } else {
        lappend cells $inst
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set cell_area [expr {$cell_area + $area}]
}
# A DEF gives the core only as its rows, which stop short of the macros.
foreach macro $macros {
    $core merge [[$macro getBBox] getBox]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilisation [expr {100.0 * $cell_area / $core_area}]
lassign $::env(CHECK_UTILISATION) least most
if {$utilisation < $least || $utilisation > $most} {
    fail [format "utilisation %.1f%% is outside %s to %s%%" $utilisation $least $most]
} else {
    puts [format "check: utilisation %.1f%% (core %.2f x %.2f um)" $utilisation [microns [$core dx]] [microns [$core dy]]]
}
set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
if {$share > $::env(CHECK_SLVT_MAX)} {
    fail [format "SLVT cells are %.1f%% of %d" $share [llength $cells]]
} else {
    puts [format "check: SLVT cells %.1f%% of %d" $share [llength $cells]]
}

# macro orientation and keep-out
# An orientation may be given for all macros (R0) or for the masters that a pattern matches
# (fakeram*:MY).
set halo [expr {round($::env(CHECK_HALO) * $dbu)}]
foreach macro $macros {
    set name [$macro getName]
    set allowed {}
    foreach entry $::env(CHECK_MACRO_ORIENT) {
        lassign [split $entry :] pattern orientation
        if {$orientation eq ""} {
            lappend allowed $pattern
        } elseif {[string match $pattern [[$macro getMaster] getName]]} {
            lappend allowed $orientation
        }
    }
    if {[$macro getOrient] ni $allowed} {
        fail "macro $name is turned [$macro getOrient]"
    }
    set box [$macro getBBox]
    set intruders 0
    foreach inst $cells {
        set cell_box [$inst getBBox]
        if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
            [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
    if {$intruders} {
        fail "$intruders cells inside the keep-out of $name"
    } else {
        puts "check: $name [$macro getOrient], keep-out clear"
    }
}

# channels
# Hardened blocks that stand side by side in a row may leave at most CHECK_CHANNEL_MOST between them.
set channel_most [setting CHECK_CHANNEL_MOST ""]
if {$channel_most ne ""} {
    set rows {}
    foreach macro $macros {
        if {![dict exists $block_areas [[$macro getMaster] getName]]} continue
        set box [$macro getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$macro getName]]
    }
    dict for {y row} $rows {
        set row [lsort -integer -index 0 $row]
        foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
            set channel [microns [expr {[lindex $east 0] - [lindex $west 1]}]]
            if {$channel > $channel_most} {
                fail [format "channel of %.3f um between %s and %s" $channel [lindex $west 2] [lindex $east 2]]
            } else {
                puts [format "check: channel of %.3f um between %s and %s" $channel [lindex $west 2] [lindex $east 2]]
            }
        }
    }
}

# pin sides and layers
set top_level [[$tech findLayer $::env(CHECK_TOP_LAYER)] getRoutingLevel]
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    foreach {pattern wanted} [string map {: " "} $::env(CHECK_PIN_SIDES)] {
        if {[string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin $name is on [$layer getName]"
            }
            set found [expr {
                [$box yMin] == [$die yMin] ? "south" :
                [$box yMax] == [$die yMax] ? "north" :
                [$box xMin] == [$die xMin] ? "west" :
                [$box xMax] == [$die xMax] ? "east" : "inside"}]
            if {$found ne $side} {
                if {$misplaced < 10} {
                    puts "check: pin $name is on the $found edge, not $side"
                }
                incr misplaced
            }
        }
    }
}
if {$misplaced} {
    fail "$misplaced pins are on the wrong edge"
} else {
    puts "check: every signal pin on its edge"
}

# wires
# Supply straps may stand above the signal layers where a level carries its grid there.
set supply_level [[$tech findLayer [setting CHECK_SUPPLY_TOP_LAYER $::env(CHECK_TOP_LAYER)]] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
if {[$block getMaxRoutingLayer] > $top_level} {
    fail "signal routing is allowed up to level [$block getMaxRoutingLayer]"
}
puts "check: pins, supply wires and routing up to $::env(CHECK_TOP_LAYER)"

# spare cells
# Every cluster holds the whole mix (CHECK_SPARE_MIX, label:master:count), the spares stay within
# their share of the standard cells, every register of the level has a cluster within the worst
# and the 99th-percentile distance of CHECK_SPARE_DISTANCE (Manhattan, centre to centre), and
# every spare flop is clocked. A spare whose inputs no longer all lie on its cluster's tie net
# has been taken by an ECO, and is counted apart.
set spare_mix [setting CHECK_SPARE_MIX ""]
if {$spare_mix ne ""} {
    set wanted {}
    foreach entry $spare_mix {
        lassign [split $entry :] label master_name count
        dict set wanted $label [list $master_name $count]
    }
    set members {}
    set standard 0
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        if {[string match TAPCELL* $master_name]} continue
        incr standard
        if {[regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> cluster role]} {
            dict lappend members $cluster [list $role $inst]
        }
    }
    set spare_total 0
    set by_type {}
    set used {}
    set centres {}
    dict for {cluster entries} $members {
        set count_of {}
        set sum_x 0
        set sum_y 0
        set tie_net ""
        foreach entry $entries {
            lassign $entry role inst
            if {$role ne "tie"} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set tie_net [$iterm getNet]
                }
            }
        }
        foreach entry $entries {
            lassign $entry role inst
            incr spare_total
            set box [$inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$role eq "tie"} {
                dict incr by_type tie
                continue
            }
            set label [regsub {_[0-9]+$} $role ""]
            if {![dict exists $wanted $label]} {
                fail "spare [$inst getName] is of no type of the mix"
                continue
            }
            lassign [dict get $wanted $label] master_name count
            if {[[$inst getMaster] getName] ne $master_name} {
                fail "spare [$inst getName] is [[$inst getMaster] getName], not $master_name"
            }
            dict incr count_of $label
            dict incr by_type $label
            set sequential [[$inst getMaster] isSequential]
            if {$sequential} {
                set clock [[$inst findITerm CLK] getNet]
                if {$clock eq "NULL" || [llength [$clock getITerms]] + [llength [$clock getBTerms]] < 2} {
                    fail "spare flop [$inst getName] is not clocked"
                }
            }
            # A spare is taken once an input leaves the tie net, or once a gate's output has a
            # load, as where a gate with both inputs tied serves as a constant.
            set free 1
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal]} {
                    set loads 0
                    if {$net ne "NULL"} {
                        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                    }
                    # A free flop's output already drives the scan path.
                    if {!$sequential && $loads > 0} {
                        set free 0
                    }
                    continue
                }
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$sequential && $pin ni {D}} continue
                if {$tie_net eq "" || $net ne $tie_net} {
                    set free 0
                }
            }
            if {!$free} {
                dict incr used $label
            }
        }
        dict for {label spec} $wanted {
            lassign $spec master_name count
            set found [expr {[dict exists $count_of $label] ? [dict get $count_of $label] : 0}]
            if {$found != $count} {
                fail "spare cluster $cluster holds $found $label, not $count"
            }
        }
        # The tie cell has no load limit of its own, so its net is held to the inputs of one cluster.
        if {$tie_net eq "" || $tie_net eq "NULL"} {
            fail "spare cluster $cluster has no tie net"
        } elseif {[llength [$tie_net getITerms]] - 1 > [setting CHECK_SPARE_TIE_PINS 15]} {
            fail "spare cluster $cluster ties [expr {[llength [$tie_net getITerms]] - 1}] inputs, over [setting CHECK_SPARE_TIE_PINS 15]"
        }
        lappend centres [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
    }
    set clusters [dict size $members]
    dict for {label count} $by_type {
        set taken [expr {[dict exists $used $label] ? [dict get $used $label] : 0}]
        puts [format "check: spare %-6s %4d in %d clusters, %d taken by an ECO" $label $count $clusters $taken]
    }
    set spare_share [expr {100.0 * $spare_total / max(1, $standard)}]
    set share_most [setting CHECK_SPARE_SHARE 2.0]
    if {$clusters == 0} {
        fail "no spare cluster"
    } elseif {$spare_share > $share_most} {
        fail [format "spares are %.2f%% of %d standard cells, over %s%%" $spare_share $standard $share_most]
    } else {
        puts [format "check: %d spares in %d clusters, %.2f%% of %d standard cells" $spare_total $clusters $spare_share $standard]
    }

    lassign [setting CHECK_SPARE_DISTANCE ""] worst_most p99_most
    set distances {}
    foreach inst $cells {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match spare_* [$inst getName]] || [string match ICG* [$master getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach centre $centres {
            set d [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$best eq "" || $d < $best} {
                set best $d
            }
        }
        if {$best ne ""} {
            lappend distances [microns $best]
        }
    }
    if {[llength $distances] == 0 || $worst_most eq ""} {
        fail "no register distances to judge"
    } else {
        set distances [lsort -real $distances]
        set worst [lindex $distances end]
        set p99 [lindex $distances [expr {int(ceil(0.99 * [llength $distances])) - 1}]]
        set line [format "%d registers, nearest spare cluster at most %.1f um, %.1f um at the 99th percentile" \
            [llength $distances] $worst $p99]
        if {$worst > $worst_most || $p99 > $p99_most} {
            fail "$line, over $worst_most and $p99_most um"
        } else {
            puts "check: $line"
        }
    }
}

# Follow each chain from its scan_in through buffers, inverters and hardened blocks to a scan_out.
proc next_stops {net} {
    set stops {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend stops [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend stops [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[[0-9]+\])$} [[$iterm getMTerm] getName] -> bit]} {
            lappend stops [list block [$inst findITerm scan_out$bit]]
        } elseif {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend stops {*}[next_stops [$output getNet]]
                }
            }
        }
    }
    return $stops
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chained 0
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    incr chains
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL"} {
        set stops [next_stops $net]
        if {[llength $stops] != 1} {
            fail "chain $index breaks after $length flops ([llength $stops] ways on)"
            break
        }
        lassign [lindex $stops 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        # A hardened block's chain is checked with the block; go on from its scan output.
        if {$kind eq "block"} {
            set net [$object getNet]
            continue
        }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {$end eq ""} {
        fail "chain $index reaches no scan output"
    } elseif {$end ne "scan_out\[$index\]"} {
        fail "chain $index ends at $end"
    }
    if {$length > $::env(CHECK_CHAIN_MAX)} {
        fail "chain $index has $length flops"
    }
    incr chained $length
    puts "check: chain $index has $length flops"
}
if {$chains != $::env(CHECK_CHAINS)} {
    fail "$chains chains, not $::env(CHECK_CHAINS)"
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are in chains"
} else {
    puts "check: all $scan_flops scan flops in $chains chains"
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: passed"
