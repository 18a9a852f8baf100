# Top clock skew trim on the routed wires
#
# The tree builder leaves the top's clock pins spread over 31 to 35 ps at SS on the routed wires, and
# its own bound does not tighten that. Here the leaf buffers that drive the earliest and the latest
# pins take another size or threshold voltage, one leaf at a time, while the spread of the registers',
# SRAMs' and lanes' clock arrival (a lane's pin with the lane's mean register insertion added) is over
# the aim. Each change is timed on the stage's own extracted wires before it is kept, and kept only
# where it narrows the spread (or moves its leaf in from an end that another leaf shares), keeps the
# leaf's clock transition at TT within the aim and leaves setup at SS and hold at FF within their
# floors. A change of threshold voltage alone keeps the
# cell's footprint and place; a change of size is legalised. The nets of every changed leaf are
# routed again, as in the slew repair. The changed leaves' new wires move their arrival too, so the
# trim runs in rounds, each on the extraction of the round before.

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/top/eco_route.tcl
read_corner_libraries {ss tt ff}
read_db $results/9c_ports.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach corner {ss tt ff} {
    read_spef -corner $corner $results/9c_ports.spef
}

set aim $::env(SKEW_AIM)
set max_slew $::env(SKEW_MAX_SLEW)
set masters $::env(SKEW_MASTERS)
set lane_insertion $::env(LANE_INSERTION)

# The clock pins that the spread counts, each with the leaf buffer that drives it, where one does.
set sinks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master] || $master eq $::env(LANE_MASTER) || [string match ICG* $master]} continue
    lappend sinks $pin 0
}
foreach sram $::env(SRAM_MASTERS) {
    foreach cell [get_cells -quiet -filter "ref_name == $sram" *] {
        lappend sinks [get_pins [get_full_name $cell]/clk] 0
    }
}
foreach cell [get_cells -filter "ref_name == $::env(LANE_MASTER)" *] {
    lappend sinks [get_pins [get_full_name $cell]/clk] $lane_insertion
}

set arrival [dict create]
set offset [dict create]
set groups [dict create]
foreach {pin add} $sinks {
    set name [get_full_name $pin]
    dict set offset $name $add
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
    if {$cell ne "" && [get_property $cell ref_name] in $masters} {
        dict lappend groups [get_full_name $cell] $name
    }
}

# the midpoint of the early and late rising arrival at SS, as the clock figures take it
proc arrival_of {name} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 [get_pins $name]]
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "skew: no rising arrival of clk at $name"
    }
    return [expr {($early + $late) / 2.0 + [dict get $::offset $name]}]
}

proc measure_all {} {
    foreach name [dict keys $::offset] {
        dict set ::arrival $name [arrival_of $name]
    }
}

proc extremes {} {
    set low 1e9
    set high -1e9
    dict for {name value} $::arrival {
        if {$value < $low} {
            set low $value
            set earliest $name
        }
        if {$value > $high} {
            set high $value
            set latest $name
        }
    }
    return [list $low $earliest $high $latest]
}

proc group_of {name} {
    dict for {cell pins} $::groups {
        if {$name in $pins} {
            return $cell
        }
    }
    return ""
}

# a leaf's own extreme on one side, as a figure that falls as the leaf moves inwards: a change
# must move it in where it leaves the spread as it is, since another leaf may stand at the same end
proc mean_of {pins} {
    set values [lmap pin $pins {dict get $::arrival $pin}]
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc edge {pins side} {
    set values [lmap pin $pins {dict get $::arrival $pin}]
    return [expr {$side eq "late" ? [tcl::mathfunc::max {*}$values] : -[tcl::mathfunc::min {*}$values]}]
}

# The constraints count the ports' delays from the registers' mean clock arrival, which the trim
# moves: read them again before every judgement of setup and hold.
proc retime {} {
    read_constraints
    set_propagated_clock [all_clocks]
}

# the worst rising clock transition at TT over a leaf's pins, where sign-off judges the clock slew
proc slew_tt {pins} {
    set worst 0
    foreach name $pins {
        with_output_to_variable text [list report_slews -scenes tt [get_pins $name]]
        if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> - late]} {
            error "skew: no rising slew at TT at $name"
        }
        set worst [expr {max($worst, $late)}]
    }
    return $worst
}

proc footprint {master} {
    return [regsub {_ASAP7_75t_[A-Z]+$} $master ""]
}

measure_all
lassign [extremes] low earliest high latest
set start_spread [expr {$high - $low}]
set setup_floor [expr {[worst_slack -max -corner ss] - $::env(SKEW_SETUP_LOSS)}]
set hold_floor [expr {min([worst_slack -min -corner ff], $::env(SKEW_HOLD_FLOOR))}]
puts [format "skew: %d clock pins, %d leaf buffers; spread %.1f ps (%s at %.1f to %s at %.1f), aim %.1f ps" \
    [dict size $offset] [dict size $groups] $start_spread $earliest $low $latest $high $aim]
puts [format "skew: floors setup %.1f ps at SS, hold %.1f ps at FF" $setup_floor $hold_floor]

# Trim, route the changed leaves again and extract, and trim once more on the new wires, since the
# changed leaves' own wires move their arrival too.
set all_changed {}
for {set round 1} {$round <= $::env(SKEW_ROUNDS)} {incr round} {
    global_route -start_incremental
    set frozen {}
    set changes [dict create]
    for {set step 1} {$step <= $::env(SKEW_STEPS)} {incr step} {
        lassign [extremes] low earliest high latest
        set spread [expr {$high - $low}]
        if {$spread <= $aim} break
        set moved 0
        foreach name [list $latest $earliest] side {late early} {
            set cell [group_of $name]
            if {$cell eq ""} {
                puts "skew: step $step, $name has no leaf buffer to change"
                continue
            }
            if {$cell in $frozen} continue
            set inst [get_cells $cell]
            set current [get_property $inst ref_name]
            set pins [dict get $groups $cell]
            set edge_before [edge $pins $side]
            set mean_before [mean_of $pins]
            # Time every pin with each other cell on the leaf (a leaf's input loads its parent, and so
            # its siblings). A cell is acceptable that narrows the spread by 0.1 ps, or keeps it and
            # moves the leaf's own extreme in by 0.1 ps. Of those within 0.2 ps of the narrowest
            # spread, the one that moves the leaf least goes first, so that the paths through it
            # change least; the first that keeps the floors is kept.
            set trials {}
            foreach master $masters {
                if {$master eq $current} continue
                replace_cell $inst $master
                measure_all
                lassign [extremes] trial_low - trial_high -
                set trial_spread [expr {$trial_high - $trial_low}]
                set trial_edge [edge $pins $side]
                if {($trial_spread < $spread - 0.1 || ($trial_spread <= $spread + 0.01 && $trial_edge < $edge_before - 0.1))
                    && [slew_tt $pins] <= $max_slew} {
                    lappend trials [list $trial_spread [expr {abs([mean_of $pins] - $mean_before)}] $master]
                }
            }
            set ranked {}
            if {[llength $trials]} {
                set least [lindex [lsort -real -index 0 $trials] 0 0]
                set near {}
                set far {}
                foreach trial $trials {
                    if {[lindex $trial 0] <= $least + 0.2} {
                        lappend near $trial
                    } else {
                        lappend far $trial
                    }
                }
                set ranked [concat [lsort -real -index 1 $near] [lsort -real -index 0 $far]]
            }
            set best $current
            set best_spread $spread
            foreach trial $ranked {
                lassign $trial trial_spread shift master
                replace_cell $inst $master
                retime
                set setup [worst_slack -max -corner ss]
                set hold [worst_slack -min -corner ff]
                if {$setup >= $setup_floor && $hold >= $hold_floor} {
                    set best $master
                    set best_spread $trial_spread
                    break
                }
                puts [format "skew: step %d, %s as %s would give %.1f ps but setup %.1f, hold %.1f ps" $step $cell \
                    $master $trial_spread $setup $hold]
            }
            replace_cell $inst $best
            retime
            measure_all
            if {$best eq $current} {
                lappend frozen $cell
                continue
            }
            if {![dict exists $changes $cell]} {
                dict set changes $cell $current
            }
            lappend all_changed $cell
            puts [format "skew: round %d step %d, %s (%d pins) %s to %s, spread %.1f to %.1f ps" $round $step $cell \
                [llength $pins] $current $best $spread $best_spread]
            set moved 1
            break
        }
        if {!$moved} {
            puts "skew: the earliest and latest leaves can take no better cell"
            break
        }
    }

    # A leaf that changed its size is legalised. Every changed leaf's nets are routed again: the
    # incremental global route drops the wires of a net whose pins change master, a threshold swap
    # too (a round of swaps alone left 12 clock nets open in trial T17j).
    set resized {}
    dict for {cell before} $changes {
        set after [get_property [get_cells $cell] ref_name]
        if {$after eq $before} continue
        if {[footprint $after] ne [footprint $before]} {
            lappend resized $cell
        }
        puts "skew: $cell $before to $after"
    }
    puts "skew: [dict size $changes] leaf buffers changed, [llength $resized] of them in size"
    if {[dict size $changes]} {
        reroute $resized 9d_skew
    } else {
        global_route -end_incremental
    }
    extract_wires 9d_skew
    read_spef -corner tt $results/9d_skew.spef
    measure_all
    lassign [extremes] low earliest high latest
    puts [format "skew: round %d, spread %.1f ps on the stage's extraction (%s at %.1f to %s at %.1f), %.1f before" \
        $round [expr {$high - $low}] $earliest $low $latest $high $start_spread]
    if {$high - $low <= $aim} break
}

# The changed leaves' clock transition at TT on the last extraction: the trials keep it within the
# aim on the wires before each round's route, and the stage fails where the new wires take it over
# the bound.
set worst 0
set changed_leaves [lsort -unique $all_changed]
set worst_leaf ""
foreach cell $changed_leaves {
    set leaf_slew [slew_tt [dict get $groups $cell]]
    if {$leaf_slew >= $worst} {
        set worst $leaf_slew
        set worst_leaf $cell
    }
}
puts [format "skew: %d leaves changed in all, worst clock transition at TT at their pins %.1f ps (%s), aim %.1f ps" \
    [llength $changed_leaves] $worst $worst_leaf $max_slew]
if {$worst > $::env(SKEW_SLEW_BOUND)} {
    error "skew: a changed leaf's clock transition at TT is over $::env(SKEW_SLEW_BOUND) ps"
}

retime
set antennas [check_antennas -report_file $results/reports/9d_skew_antenna.rpt]
puts "route: $antennas antenna violations after the trim"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/9d_skew_electrical.txt
report_corners 9d_skew

save_stage 9d_skew
