# Top clock tree

source flow/common/stage.tcl
source flow/common/corners.tcl
read_corner_libraries {ss ff}
read_db $results/6b_spares.odb
read_constraints
set ::env(LANE_PORT_HOLD) $::env(CTS_PORT_HOLD)
read_sdc $::env(LANE_BUDGET_SDC)

# Estimate from the extraction rules. The platform's wire values put the clock 13 ps late after
# the tree and 66 ps late on the global routes, against the extracted top.
set_extraction_rules_file -flow $::env(RCX_RULES)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the centre of an instance in microns.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Stand each clock gate at the middle of its registers. Placement leaves a gate beside its enable
# logic, up to 130 um from the registers, and its subtree then runs back over that distance.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set inst [$block findInst [get_full_name $gate]]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    lassign [centre $inst] old_x old_y
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    puts [format "cts: %s stands at %.1f %.1f among its %d registers, %.1f um from where placement left it" \
        [get_full_name $gate] $x $y $count [expr {abs($x - $old_x) + abs($y - $old_y)}]]
}
detailed_placement
check_placement -verbose

# Build one tree over every sink: the registers, the clock gates, the SRAM clock pins and the lane
# clock pins. The session's lane views give the lane's mean insertion as its latest, so the lane's
# registers meet the top's at the mean.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -sink_clustering_size $::env(CTS_LEAF_SINKS) \
    -no_inverters

# Time as after the tree, so that the port budgets, the lanes' too, count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set ::env(LANE_PORT_HOLD) $::env(CTS_PORT_HOLD)
read_sdc $::env(LANE_BUDGET_SDC)
set_extraction_rules_file -flow $::env(RCX_RULES)
estimate_parasitics -placement
report_clock_tree 7_cts_built

# Return the mean of the early and late clock arrival at a pin.
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Return the clock gate above a clock net, or root for the ungated registers.
proc net_gate {net} {
    global gate_of
    if {[info exists gate_of($net)]} {
        return $gate_of($net)
    }
    set gate root
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$driver getName]
        } elseif {[string match BUF* $master]} {
            set gate [net_gate [[$driver findITerm A] getNet]]
        }
    }
    set gate_of($net) $gate
    return $gate
}

# Report the registers behind each clock gate against the mean at both corners.
set sinks [::clock_arrival::sinks clk]
foreach corner {ss ff} {
    set mean_arrival($corner) [mean_clock_arrival clk $corner]
    set arrivals [dict values [dict get $sinks $corner]]
    set earliest($corner) [tcl::mathfunc::min {*}$arrivals]
    set latest($corner) [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock: %d registers from %.1f to %.1f ps (%s), mean %.1f ps" [llength $arrivals] \
        $earliest($corner) $latest($corner) $corner $mean_arrival($corner)]
    set groups [dict create]
    dict for {pin arrival} [dict get $sinks $corner] {
        dict lappend groups [net_gate [[$block findITerm [get_full_name $pin]] getNet]] [expr {$arrival - $mean_arrival($corner)}]
    }
    foreach gate [lsort [dict keys $groups]] {
        set offsets [dict get $groups $gate]
        puts [format "clock: %s %-45s %5d registers, mean %+5.1f ps, %+5.1f to %+5.1f ps" $corner $gate [llength $offsets] \
            [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::min {*}$offsets] \
            [tcl::mathfunc::max {*}$offsets]]
    }
}

# Report each SRAM clock pin, and each lane's registers at the pin's arrival plus the lane's mean
# insertion, with the pin's slew.
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set arrival [pin_arrival [get_pins [get_full_name $sram]/clk] ss]
    puts [format "clock: %s/clk at %.1f ps (ss), %+.1f ps from the mean" [get_full_name $sram] $arrival \
        [expr {$arrival - $mean_arrival(ss)}]]
    set earliest(ss) [expr {min($earliest(ss), $arrival)}]
    set latest(ss) [expr {max($latest(ss), $arrival)}]
}
foreach lane [get_cells -filter "ref_name == $::env(LANE_MASTER)" *] {
    set pin [get_pins [get_full_name $lane]/clk]
    set arrival [expr {[pin_arrival $pin ss] + $::env(LANE_INSERTION)}]
    puts [format "clock: %s registers at %.1f ps (ss), %+.1f ps from the mean; pin slew %.1f ps (ss), pin at %.1f ps (ff)" \
        [get_full_name $lane] $arrival [expr {$arrival - $mean_arrival(ss)}] [get_property $pin slew_max] [pin_arrival $pin ff]]
    set earliest(ss) [expr {min($earliest(ss), $arrival)}]
    set latest(ss) [expr {max($latest(ss), $arrival)}]
}

# Stop where the sinks miss the plan's skew bound at SS.
set spread [expr {$latest(ss) - $earliest(ss)}]
puts [format "clock: every sink within %.1f ps (ss), bound %s ps" $spread $::env(CTS_SPREAD_LIMIT)]
if {$spread > $::env(CTS_SPREAD_LIMIT)} {
    error "cts: the sinks lie $spread ps apart, over the bound of $::env(CTS_SPREAD_LIMIT) ps"
}
report_corners 7_cts_built

if {$::env(SCAN_LEAVES)} {
    source flow/top/scan_leaves.tcl
    estimate_parasitics -placement
}

# Repair setup at both corners, and hold where CTS_HOLD asks, then legalise the new cells.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {$::env(CTS_HOLD)} {
    repair_hold
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 7_cts
report_corners 7_cts

# Report setup at each clock gate's enable, which the move took away from its logic.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set pin [get_pins [get_full_name $gate]/ENA]
    puts [format "clock: %s setup slack %.1f ps" [get_full_name $pin] [get_property $pin slack_max]]
}
report_design_area

save_stage 7_cts
