# Scan chains in clock-leaf order

# Stitch each chain of the top again so that the flops of one clock leaf follow each other. Shift
# paths between two leaves carry the leaves' skew, and nearly all of the scan hold cells stood on
# such paths. A chain keeps its flops, its first and its last flop.
set leaf_block [ord::get_db_block]

# Return the instance that drives a net through buffers alone, and the nets passed on the way.
proc scan_source {net} {
    set passed {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        lappend passed $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return [list $driver $passed]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list port $passed]
}

# Remove buffers that drive nothing, from a net up to the first cell with other loads.
proc drop_dead_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Find each flop's scan predecessor
set next_flop [dict create]
set first_flops {}
foreach inst [$leaf_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [scan_source [[$inst findITerm SI] getNet]] source passed
    if {$source eq "port"} {
        lappend first_flops $inst
    } elseif {$source ne "" && [string match SDFH* [[$source getMaster] getName]]} {
        dict set next_flop [$source getName] $inst
    }
}

set crossings_before 0
set crossings_after 0
set chains 0
set stitched {}
foreach first $first_flops {
    set order [list $first]
    set inst $first
    while {[dict exists $next_flop [$inst getName]]} {
        set inst [dict get $next_flop [$inst getName]]
        lappend order $inst
    }
    if {[llength $order] < 3} continue
    incr chains

    # Group the flops between the first and the last by leaf, in the order that the chain meets each
    # leaf, with the first flop's leaf in front and the last flop's at the end.
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set last [lindex $order end]
    set last_leaf [[[$last findITerm CLK] getNet] getName]
    set groups [dict create $first_leaf {}]
    foreach inst [lrange $order 1 end-1] {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    if {$last_leaf ne $first_leaf && [dict exists $groups $last_leaf]} {
        set tail [dict get $groups $last_leaf]
        dict unset groups $last_leaf
        dict set groups $last_leaf $tail
    }
    set new_order [list $first]
    dict for {leaf members} $groups {
        lappend new_order {*}$members
    }
    lappend new_order $last
    if {[llength $new_order] != [llength $order]} {
        error "scan: chain from [$first getName] would hold [llength $new_order] flops, not [llength $order]"
    }

    # Count the shift paths between leaves before and after
    foreach list [list $order $new_order] counter {crossings_before crossings_after} {
        for {set index 1} {$index < [llength $list]} {incr index} {
            set here [[[lindex $list $index] findITerm CLK] getNet]
            set there [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]
            if {$here ne $there} {
                incr $counter
            }
        }
    }

    # Stitch each flop after the first to its new predecessor's output
    for {set index 1} {$index < [llength $new_order]} {incr index} {
        set inst [lindex $new_order $index]
        set previous [lindex $new_order [expr {$index - 1}]]
        set si [$inst findITerm SI]
        set target [[$previous findITerm QN] getNet]
        set old [$si getNet]
        if {$old eq $target} continue
        $si disconnect
        $si connect $target
        drop_dead_buffers $old
    }
    lappend stitched [list $first $new_order]
}

# Follow every chain again from its scan input to its last flop.
foreach entry $stitched {
    lassign $entry first new_order
    lassign [scan_source [[$first findITerm SI] getNet]] source
    if {$source ne "port"} {
        error "scan: [$first getName] no longer starts its chain"
    }
    set inst $first
    foreach expected [lrange $new_order 1 end] {
        set found ""
        foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] eq $expected} {
                set found $expected
            }
        }
        if {$found eq ""} {
            error "scan: [$expected getName] is not stitched behind [$inst getName]"
        }
        set inst $expected
    }
}
puts "scan: $chains chains in clock-leaf order, shift paths between leaves $crossings_before before, $crossings_after after"
