# Corner of the top, counted

source flow/common/stage.tcl
read_libraries
read_db $::env(CORNER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut [expr {[info exists ::env(CORNER_CUT)] ? $::env(CORNER_CUT) : 300.0}]
set cut_x [expr {round($cut * $dbu)}]
set out $::env(CORNER_OUT)
file mkdir $out

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the unit of an instance, or the kind of cell that layout or synthesis named
proc unit_of {inst} {
    set name [$inst getName]
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return [expr {[string match u_lane* $unit] ? "lane" : $unit}]
    }
    if {[regexp {^([a-z_]+?)[0-9_]} $name -> kind]} {
        return "($kind)"
    }
    return "(logic)"
}

# Return a register group: the name without bit indices
proc group_of {name} {
    regsub -all {\\?\[[0-9]+\\?\]} $name {[]} name
    regsub {\$.*$} $name {} name
    return $name
}

# Find the blocks above and below the cut
set node_top 0
set lane_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] > $cut_x || [$box xMax] < $cut_x} continue
    if {[$box yMin] < [[$block getCoreArea] yMin] + $dbu} {
        set node_top [$box yMax]
    } else {
        set lane_bottom [expr {min($lane_bottom, [$box yMin])}]
    }
}
puts [format "corner: cut at x %.1f um, gap from y %.2f to %.2f um" $cut [um $node_top] [um $lane_bottom]]

# Count the cells of the north-east column, east of the cut and above the node cache
set units {}
set column_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [centre $inst] x y
    if {$x <= $cut_x || $y <= $node_top} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set unit [unit_of $inst]
    dict set units $unit [expr {([dict exists $units $unit] ? [dict get $units $unit] : 0.0) + $area}]
    set column_area [expr {$column_area + $area}]
}
puts [format "corner: north-east column cells %.0f um2" $column_area]
foreach {unit area} [lsort -stride 2 -index 1 -real -decreasing $units] {
    if {$area >= 10.0} {
        puts [format "corner: north-east column %-16s %6.0f um2" $unit $area]
    }
}

# Count the nets with pins on both sides of the cut, north-east where an east pin lies above
# the node cache
set classes {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set west 0
    set north 0
    set south 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [centre [$iterm getInst]] x y
        }
        if {$x < $cut_x} {
            incr west
        } elseif {$y > $node_top} {
            incr north
        } else {
            incr south
        }
    }
    foreach bterm [$net getBTerms] {
        if {[[$bterm getBBox] xMin] < $cut_x} {
            incr west
        } else {
            incr south
        }
    }
    if {$west == 0 || $north + $south == 0} continue
    set class [expr {$north > 0 ? "north-east" : "south-east"}]
    dict incr classes "$class [string tolower [$net getSigType]]"
    set crossing([$net getId]) $class
}
foreach key [lsort [dict keys $classes]] {
    puts [format "corner: nets across the cut, %-24s %5d" $key [dict get $classes $key]]
}

# Count the tracks of the horizontal layers in the gap and over the block below, less straps
foreach layer_name {M2 M4 M6} {
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
    set pitch [lindex [$grid getGridPatternY 0] 2]
    set gap 0
    set below 0
    foreach y [$grid getGridY] {
        if {$y > $node_top && $y < $lane_bottom} {
            incr gap
        } elseif {$y < $node_top && $y > [[$block getCoreArea] yMin]} {
            incr below
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
                if {[$wire xMin] > $cut_x || [$wire xMax] < $cut_x} continue
                set covered [expr {int(ceil(double([$wire yMax] - [$wire yMin]) / $pitch))}]
                if {[$wire yMin] >= $node_top && [$wire yMax] <= $lane_bottom} {
                    incr gap -$covered
                } elseif {[$wire yMax] <= $node_top} {
                    incr below -$covered
                }
            }
        }
    }
    set tracks($layer_name) [list $gap $below]
    puts [format "corner: %s tracks through the cut, %d in the gap, %d over the block below" $layer_name $gap $below]
}

# Count the global routes through the cut by layer, where the database holds them
set routes {}
foreach net [$block getNets] {
    if {![info exists crossing([$net getId])]} continue
    set seen {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] >= $cut_x || [$box xMax] <= $cut_x} continue
        set layer [[$guide getLayer] getName]
        if {$layer ni {M2 M4 M6}} continue
        set place [expr {([$box yMin] + [$box yMax]) / 2 > $node_top ? "gap" : "below"}]
        dict set seen "$layer $place" 1
    }
    foreach key [dict keys $seen] {
        dict incr routes $key
    }
}
foreach layer_name {M2 M4 M6} {
    foreach place {gap below} index {0 1} {
        if {![dict exists $routes "$layer_name $place"]} continue
        puts [format "corner: %s routes through the cut %s %5d nets on %5d tracks" $layer_name \
            [expr {$place eq "gap" ? "in the gap      " : "over the block  "}] \
            [dict get $routes "$layer_name $place"] [lindex $tracks($layer_name) $index]]
    }
}

# Follow the registers and SRAMs of the north-east column to what they reach west of the cut
set sources {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match fakeram* $master]} continue
    lassign [centre $inst] x y
    if {$x > $cut_x && $y > $node_top} {
        lappend sources $inst
    }
}
set from_column {}
set reached {}
set into_column {}
set feeding {}
foreach inst $sources {
    set outputs {}
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin lib_pin_name] in {CLK clk SE SI}} continue
        if {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        }
    }
    set group [group_of [$inst getName]]
    if {[llength $outputs] > 0} {
        foreach pin [get_fanout -from $outputs -endpoints_only] {
            if {[get_property $pin lib_pin_name] in {SI SE}} continue
            set sink [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$sink eq "NULL" || [lindex [centre $sink] 0] >= $cut_x} continue
            dict set from_column $group [$inst getName] 1
            dict set reached [group_of [$sink getName]] [get_full_name $pin] 1
        }
    }
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        set cell [get_cells -of_objects $pin]
        if {[llength $cell] == 0} continue
        set start [$block findInst [get_full_name $cell]]
        if {$start eq "NULL" || [lindex [centre $start] 0] >= $cut_x} continue
        dict set feeding [group_of [$start getName]] [$start getName] 1
        dict set into_column $group [$inst getName] 1
    }
}

# Print the largest groups of a dictionary of sets, with their sizes
proc largest {label groups} {
    set counts {}
    dict for {group members} $groups {
        lappend counts $group [dict size $members]
    }
    foreach {group count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 11] {
        puts [format "corner: %-44s %-40s %5d" $label $group $count]
    }
}
puts "corner: [llength $sources] registers and SRAMs in the north-east column"
largest "column registers with loads west of the cut" $from_column
largest "their loads west of the cut" $reached
largest "registers west of the cut feeding the column" $feeding
largest "column registers that they feed" $into_column

# Route a copy and report the crowded places
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
check_routability -report_file $out/crowded.rpt

# Write the shapes of the picture
set shapes [open $out/shapes.txt w]
puts $shapes "die 0 0 [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]"
puts $shapes "cut $cut [um $node_top] $cut [um $lane_bottom]"
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $shapes "blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set corners "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    if {[$master isBlock]} {
        puts $shapes "[expr {[$master getName] eq "ime_lane" ? "lane" : "sram"}] $corners"
    } elseif {[$master getType] eq "CORE" && ![$master isFiller]} {
        set unit [unit_of $inst]
        puts $shapes "[expr {$unit in {u_dispatch u_seed_cache} ? $unit : "cell"}] $corners"
    }
}
set report [open $out/crowded.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {comment: ([0-9]+) violations} $line -> count]} {
        set violations $count
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        puts $shapes "crowded $x0 $y0 $x1 $y1 $violations"
    }
}
close $report
close $shapes
puts "corner: wrote $out/crowded.rpt and $out/shapes.txt"
