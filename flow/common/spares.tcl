# Spare cell clusters

# Each cluster is one row segment of spare gates, a spare scan flop and the tie cell that holds
# every spare input low. The clusters stand on a diamond lattice whose pitch is the distance bound,
# and more are added beside any register that the lattice leaves out of reach, until every
# register of the level has a cluster within SPARE_DISTANCE (Manhattan, centre to centre).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set distance [expr {round($::env(SPARE_DISTANCE) * $dbu)}]
set search [expr {round($::env(SPARE_SEARCH) * $dbu)}]
set gap [expr {round($::env(SPARE_GAP) * $dbu)}]

# Look up the masters of the mix
set mix {}
foreach entry $::env(SPARE_MIX) {
    lassign [split $entry :] label master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    lappend mix $label $master $count
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set clock_net [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$tie_master eq "NULL" || $clock_net eq "NULL" || $scan_enable eq "NULL"} {
    error "spares: tie master, clock net or scan enable net not found"
}

# Width of a cluster, cells side by side with a gap between them
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width [$tie_master getWidth]
foreach {label master count} $mix {
    set cluster_width [expr {$cluster_width + $count * ([$master getWidth] + $gap)}]
}

# Collect the free stretches of every row: fixed cells (taps, macros) and placement blockages
# are cut out, movable cells are not, since placement moves them round the clusters.
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_spans {row_box obstacles} {
    lassign $row_box x0 y0 x1 y1
    set cuts {}
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 <= $y0 || $oy0 >= $y1 || $ox1 <= $x0 || $ox0 >= $x1} continue
        lappend cuts [list $ox0 $ox1]
    }
    set spans {}
    set start $x0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cx0 cx1
        if {$cx0 > $start} {
            lappend spans [list $start $cx0]
        }
        set start [expr {max($start, $cx1)}]
    }
    if {$start < $x1} {
        lappend spans [list $start $x1]
    }
    return $spans
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend rows [list $row [$box yMin] [$box yMax] [$box xMin] [free_spans $row_box $obstacles]]
}
set core [$block getCoreArea]

# Find the nearest free place of a cluster to a point, on the site grid, within the search
# distance. Returns row, x and y, or nothing.
proc find_place {x y} {
    global rows cluster_width search site_width
    set best ""
    set best_cost ""
    foreach entry $rows {
        lassign $entry row row_y0 row_y1 row_x0 spans
        set dy [expr {abs(($row_y0 + $row_y1) / 2 - $y)}]
        if {$dy > $search} continue
        foreach span $spans {
            lassign $span s0 s1
            if {$s1 - $s0 < $cluster_width} continue
            set want [expr {$x - $cluster_width / 2}]
            set want [expr {max($s0, min($s1 - $cluster_width, $want))}]
            set want [expr {$row_x0 + (($want - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            if {$want + $cluster_width > $s1} {
                set want [expr {$want - $site_width}]
            }
            if {$want < $s0} continue
            set cost [expr {abs($want + $cluster_width / 2 - $x) + $dy}]
            if {$cost > $search} continue
            if {$best_cost eq "" || $cost < $best_cost} {
                set best [list $row $want $row_y0]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Take a placed cluster's stretch out of its row, with a gap on each side.
proc take_place {row x0} {
    global rows cluster_width site_width
    set x1 [expr {$x0 + $cluster_width + $site_width}]
    set x0 [expr {$x0 - $site_width}]
    set updated {}
    foreach entry $rows {
        lassign $entry entry_row row_y0 row_y1 row_x0 spans
        if {$entry_row eq $row} {
            set kept {}
            foreach span $spans {
                lassign $span s0 s1
                if {$s1 <= $x0 || $s0 >= $x1} {
                    lappend kept $span
                    continue
                }
                if {$s0 < $x0} {
                    lappend kept [list $s0 $x0]
                }
                if {$s1 > $x1} {
                    lappend kept [list $x1 $s1]
                }
            }
            set entry [list $entry_row $row_y0 $row_y1 $row_x0 $kept]
        }
        lappend updated $entry
    }
    set rows $updated
}

# Build one cluster: the tie cell first, then the mix in its order, the flop last.
set clusters {}
set spare_count 0
proc build_cluster {row x y} {
    global block mix tie_master clock_net scan_enable gap clusters spare_count
    set index [llength $clusters]
    set orient [$row getOrient]
    set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${index}_low"]
    foreach mterm [$tie_master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            [$tie findITerm [$mterm getName]] connect $tie_net
        }
    }
    set insts [list $tie]
    foreach {label master count} $mix {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master "spare_${index}_${label}_$k"]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                set pin [$mterm getName]
                if {[$master isSequential] && $pin eq "SE"} {
                    [$inst findITerm $pin] connect $scan_enable
                } elseif {[$master isSequential] && $pin eq "SI"} {
                    # left for the scan stitch
                } else {
                    [$inst findITerm $pin] connect $tie_net
                }
            }
            if {[$master isSequential]} {
                [$inst findITerm CLK] connect $clock_net
            }
            lappend insts $inst
        }
    }

    # Place the cells side by side, and keep every one but the flop out of the repairs. The flop
    # stays free, since the tree builder refuses a sink that may not be touched.
    set at $x
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $at $y
        $inst setPlacementStatus FIRM
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        set at [expr {$at + [[$inst getMaster] getWidth] + $gap}]
        incr spare_count
    }
    $tie_net setDoNotTouch 1
    set width [expr {$at - $x}]
    lappend clusters [list [expr {$x + $width / 2}] [expr {$y + [[$row getSite] getHeight] / 2}]]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers of this level, the spare flops aside
proc level_registers {} {
    global block
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {[string match ICG* [$master getName]]} continue
        set box [$inst getBBox]
        lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $registers
}

proc nearest_cluster {x y} {
    global clusters
    set best ""
    foreach cluster $clusters {
        lassign $cluster cx cy
        set d [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $d < $best} {
            set best $d
        }
    }
    return $best
}

# Move a point that stands over a macro or a blockage to the nearest edge outside it, where
# legalisation will put a register that global placement left there.
set keep_outs {}
set halo [expr {round($::env(SPARE_SEARCH) * $dbu / 3.5)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc outside_point {x y} {
    global keep_outs core
    foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set best ""
        foreach {dx dy} [list [expr {$x0 - $x}] 0 [expr {$x1 - $x}] 0 0 [expr {$y0 - $y}] 0 [expr {$y1 - $y}]] {
            set nx [expr {$x + $dx}]
            set ny [expr {$y + $dy}]
            if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} continue
            set d [expr {abs($dx) + abs($dy)}]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $nx $ny]
            }
        }
        if {$best ne ""} {
            return [lrange $best 1 2]
        }
    }
    return [list $x $y]
}

set registers {}
set moved 0
foreach entry [level_registers] {
    lassign $entry inst x y
    lassign [outside_point $x $y] nx ny
    if {$nx != $x || $ny != $y} {
        incr moved
    }
    lappend registers [list $inst $nx $ny]
}
puts "spares: [llength $registers] registers, $moved over macros or blockages taken at the nearest edge outside"

# Bucket the registers still out of reach on a grid of the distance, so that a candidate counts
# only those in the nine buckets round it.
proc bucket_of {x y} {
    global distance
    return "[expr {$x / $distance}],[expr {$y / $distance}]"
}
set open_registers {}
foreach entry $registers {
    lassign $entry inst x y
    dict lappend open_registers [bucket_of $x $y] [list $x $y]
}

proc reach_count {cx cy} {
    global open_registers distance
    set count 0
    set bx [expr {$cx / $distance}]
    set by [expr {$cy / $distance}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {$bx + $i}],[expr {$by + $j}]"
            if {![dict exists $open_registers $key]} continue
            foreach point [dict get $open_registers $key] {
                if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $distance} {
                    incr count
                }
            }
        }
    }
    return $count
}

proc close_reach {cx cy} {
    global open_registers distance
    set bx [expr {$cx / $distance}]
    set by [expr {$cy / $distance}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {$bx + $i}],[expr {$by + $j}]"
            if {![dict exists $open_registers $key]} continue
            set kept {}
            foreach point [dict get $open_registers $key] {
                if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) > $distance} {
                    lappend kept $point
                }
            }
            dict set open_registers $key $kept
        }
    }
}

# Candidates: the nearest free place to each point of a grid of half the distance over the core.
set step [expr {$distance / $::env(SPARE_GRID_DIVISOR)}]
set candidates {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        lappend candidates [list $x $y]
    }
}

# Choose clusters greedily: each time the candidate that brings the most registers within reach.
# A candidate's count only falls as clusters are added, so a count taken earlier bounds it, and
# only the head of the list is counted again.
set scored {}
foreach point $candidates {
    lassign $point x y
    set place [find_place $x $y]
    if {$place eq ""} continue
    lassign $place row px py
    set cx [expr {$px + $cluster_width / 2}]
    set cy [expr {$py + [[$row getSite] getHeight] / 2}]
    set count [reach_count $cx $cy]
    if {$count > 0} {
        lappend scored [list $count $x $y]
    }
}
set scored [lsort -integer -decreasing -index 0 $scored]
while {[llength $scored]} {
    lassign [lindex $scored 0] bound x y
    set scored [lrange $scored 1 end]
    set place [find_place $x $y]
    if {$place eq ""} continue
    lassign $place row px py
    set cx [expr {$px + $cluster_width / 2}]
    set cy [expr {$py + [[$row getSite] getHeight] / 2}]
    set count [reach_count $cx $cy]
    if {$count == 0} continue
    if {[llength $scored] && $count < [lindex $scored 0 0]} {
        set at [lsearch -integer -decreasing -index 0 -bisect $scored $count]
        set scored [linsert $scored [expr {$at + 1}] [list $count $x $y]]
        continue
    }
    build_cluster $row $px $py
    take_place $row $px
    close_reach $cx $cy
}
set greedy [llength $clusters]
puts "spares: $greedy clusters chosen from [llength $candidates] candidate points"

# Add a cluster beside any register that no candidate reached.
set added 0
foreach entry $registers {
    lassign $entry inst x y
    if {[nearest_cluster $x $y] <= $distance} continue
    set place [find_place $x $y]
    if {$place eq ""} {
        error "spares: no free place within [expr {$search / $dbu}] um of [$inst getName]"
    }
    lassign $place row px py
    build_cluster $row $px $py
    take_place $row $px
    incr added
}
puts "spares: $added clusters added beside registers out of reach"

# Once the chains stand, put each spare flop into the chain of the nearest chained flop, just ahead
# of it, so that every spare flop shifts with a chain.
if {[info exists ::env(SPARE_SPLICE)] && $::env(SPARE_SPLICE)} {
    set chained {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        set si [$inst findITerm SI]
        if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
        lassign [centre_of $inst] x y
        lappend chained [list $inst $x $y]
    }
    set spliced 0
    foreach inst [$block getInsts] {
        if {![string match spare_*_flop_* [$inst getName]]} continue
        lassign [centre_of $inst] x y
        set best ""
        set best_distance ""
        foreach entry $chained {
            lassign $entry other ox oy
            set d [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best_distance eq "" || $d < $best_distance} {
                set best $other
                set best_distance $d
            }
        }
        set chain [[$best findITerm SI] getNet]
        set output [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm SI] connect $chain
        [$inst findITerm QN] connect $output
        [$best findITerm SI] disconnect
        [$best findITerm SI] connect $output
        incr spliced
    }
    puts "spares: $spliced spare flops put into the chains ahead of their nearest chained flop"
}

# Report the counts and the reach
set standard 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
        incr standard
    }
}
set distances {}
foreach entry $registers {
    lassign $entry inst x y
    lappend distances [expr {double([nearest_cluster $x $y]) / $dbu}]
}
set distances [lsort -real $distances]
set register_count [llength $distances]
set p99 [lindex $distances [expr {int(ceil(0.99 * $register_count)) - 1}]]
puts [format "spares: %d clusters, %d cells, %.2f%% of %d standard cells" \
    [llength $clusters] $spare_count [expr {100.0 * $spare_count / $standard}] $standard]
foreach {label master count} $mix {
    puts [format "spares: %-6s %-24s %d" $label [$master getName] [expr {$count * [llength $clusters]}]]
}
puts [format "spares: %-6s %-24s %d" tie [$tie_master getName] [llength $clusters]]
puts [format "spares: %d registers, nearest cluster at most %.1f um, %.1f um at the 99th percentile" \
    $register_count [lindex $distances end] $p99]

# Stop where the spares take more than their share already here, because the cells counted at this
# stage are fewer than those of the routed layout.
set share [expr {100.0 * $spare_count / $standard}]
if {$share > $::env(SPARE_SHARE)} {
    error [format "spares: %.2f%% of the standard cells, over %s%%" $share $::env(SPARE_SHARE)]
}
