# Lane-port register regions

# Every register that drives a lane input or captures a lane output is kept in a band in front of
# its lane, within the budget's transport distance of its pin. The registers are found by following
# each lane pin's net through buffers and inverters.
set region_block [ord::get_db_block]
set region_dbu [$region_block getDbUnitsPerMicron]
set region_depth [expr {round($::env(PORT_REGION_DEPTH) * $region_dbu)}]
set region_margin [expr {round($::env(PORT_REGION_MARGIN) * $region_dbu)}]

proc is_register {inst} {
    return [string match "*DFF*" [[$inst getMaster] getName]] || [string match "SDF*" [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match "BUF*" $name] || [string match "INV*" $name] || [string match "HB*" $name]}]
}

# Return the register behind a net, through buffers and inverters, with the repeaters passed.
proc driver_cells {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            return [list $inst]
        }
        if {[is_repeater $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set behind [driver_cells [$input getNet]]
                    if {[llength $behind]} {
                        return [concat [list $inst] $behind]
                    }
                }
            }
        }
    }
    return {}
}

# Return the registers that a net loads, through buffers, inverters and at most one gate (a reset
# or enable term), with the cells passed.
proc load_cells {net {gates 1}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
            continue
        }
        set left $gates
        if {![is_repeater $inst]} {
            if {$gates == 0} continue
            set left [expr {$gates - 1}]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set beyond [load_cells [$output getNet] $left]
                if {[llength $beyond]} {
                    lappend found $inst {*}$beyond
                }
            }
        }
    }
    return $found
}

# Build one region and group a lane
set region_total 0
foreach lane [lsort [lmap inst [$region_block getInsts] {
        expr {[[$inst getMaster] getName] eq $::env(LANE_MASTER) ? [$inst getName] : [continue]}}]] {
    set lane_inst [$region_block findInst $lane]
    set box [$lane_inst getBBox]
    set region [odb::dbRegion_create $region_block ${lane}_ports]
    # Span the lane's signal pins, which take only the west part of its south edge. The east part
    # lies over the strip west of the node cache, which must keep its tracks.
    set pin_west [$box xMax]
    set pin_east [$box xMin]
    foreach iterm [$lane_inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set pin_west [expr {min($pin_west, [$pin_box xMin])}]
        set pin_east [expr {max($pin_east, [$pin_box xMax])}]
    }
    set west [expr {max([$box xMin], $pin_west - $region_margin)}]
    set east [expr {min([$box xMax], $pin_east + $region_margin)}]
    odb::dbBox_create $region $west [expr {[$box yMin] - $region_depth}] $east [$box yMin]
    set group [odb::dbGroup_create $region ${lane}_ports]

    set members [dict create]
    set inputs 0
    set outputs 0
    set missing {}
    set unloaded {}
    foreach iterm [$lane_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match "scan_*" $pin] || $pin in {clk rst_n}} continue
        if {[$iterm isInputSignal]} {
            set cells [driver_cells $net]
            incr inputs
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            lappend unloaded $pin
            continue
        } else {
            set cells [load_cells $net]
            incr outputs
        }
        if {![llength $cells]} {
            lappend missing $pin
        }
        foreach inst $cells {
            dict set members [$inst getName] $inst
        }
    }
    if {[llength $missing]} {
        error "regions: $lane pins with no register found: [lrange $missing 0 9] ([llength $missing])"
    }
    if {[llength $unloaded]} {
        puts "regions: $lane outputs that the top leaves unloaded: $unloaded"
    }
    set area 0.0
    dict for {name inst} $members {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $region_dbu / $region_dbu}]
    }
    incr region_total [dict size $members]
    puts [format "regions: %s %d input and %d output pins, %d cells (%.0f um2) in %.1f x %.1f um" \
        $lane $inputs $outputs [dict size $members] $area \
        [expr {double($east - $west) / $region_dbu}] [expr {double($region_depth) / $region_dbu}]]
}
if {$region_total == 0} {
    error "regions: no lane-port register found"
}
