# Scan chain stitch by location

# Cut the scan flops into upright stripes of equal count, one chain a stripe, west to east. A chain
# climbs the west half of its stripe and comes down the east half, so that it starts and ends near
# the south edge, where the scan pins are.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# A level whose first scan ports serve hardened blocks starts its own chains further on.
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $::env(SCAN_MAX_FLOPS)} {
    error "scan: $count flops need chains of $length, over $::env(SCAN_MAX_FLOPS)"
}
set flops [lsort -integer -index 1 $flops]

# Return the net on a pin, or a new one.
proc pin_net {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Remove a net that drives nothing, with the tie cell or buffers behind it. Synthesis may put a buffer
# between the tie and the port, and a net left with it keeps the port's name beside the new one.
proc remove_dead_cone {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        set input "NULL"
        if {$driver ne ""} {
            set master [[$driver getMaster] getName]
            if {[string match BUF* $master]} {
                set input [[$driver findITerm A] getNet]
            } elseif {![string match TIE* $master]} {
                return
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $input
    }
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
        [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]]

    # scan_in to the first flop
    set index [expr {$first_port + $chain}]
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }

    # each flop's QN to the next one's SI; ASAP7's scan flops have no Q, so the chain inverts
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $net
        set net [pin_net $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # last QN to scan_out, which leaves its tie cell
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        remove_dead_cone $old
    }
    $port connect $net
    puts "scan: chain $index has [llength $order] flops"
}
puts "scan: $count flops in $chains chains"
