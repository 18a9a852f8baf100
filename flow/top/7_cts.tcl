# Top clock tree

source flow/common/stage.tcl
source flow/common/corners.tcl
read_corner_libraries {ss ff}
read_db $results/6_place.odb
read_constraints
set ::env(LANE_PORT_HOLD) $::env(CTS_PORT_HOLD)
read_sdc $::env(LANE_BUDGET_SDC)

# Price clock wires on the layer that carries the trunks; the platform's value is far higher.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Take the SRAM clock pins off their nets. The tree builder would put the SRAMs on a macro tree of
# their own, clocked far from the registers, so each joins the register tree once that stands.
# The lanes stay on the net: each is a sink that the tree reaches early by the insertion delay
# of its timing view.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks $pin [$pin getNet]
    $pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off the clock net"

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -no_inverters

# Return the net that a clock net descends from through buffers alone.
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Collect the leaf nets of the register tree with their drivers.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves $leaf]} continue
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set leaves $leaf [list [$iterm getInst] [clock_root $leaf]]
        }
    }
}

# Hang each SRAM clock pin, through a buffer of its own beside the pin, on the net that feeds the
# nearest leaf of its own clock. The buffer stands level with the leaf buffers, so the SRAM is
# clocked with the registers around it. Hung straight on a leaf, an SRAM far from any leaf took
# the leaf's 80 um wire and its 25 fF pin, 200 ps of slew and 120 ps of delay.
set clock_buffer [lindex $::env(CTS_BUFFERS) 0]
set sram_buffers {}
dict for {pin net} $sram_clocks {
    set sram [$pin getInst]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {leaf entry} $leaves {
        lassign $entry driver root
        if {$root ne $net} continue
        set driver_box [$driver getBBox]
        set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf $driver]
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of [$net getName] for [$sram getName]"
    }
    lassign $best distance leaf driver
    set feed [[$driver findITerm A] getNet]
    $pin connect $feed

    # Stand the buffer outside the halo, on the side of the SRAM that has its pins.
    set sram_box [$sram getBBox]
    set side [expr {$x - [$sram_box xMin] < [$sram_box xMax] - $x ? -1 : 1}]
    set buffer_x [expr {double($x) / $dbu + $side * ($::env(MACRO_HALO) + 1.0)}]
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$sram getName]/clk] \
        -location [list $buffer_x [expr {double($y) / $dbu}]] -buffer_name clkbuf_sram -net_name clknet_sram]
    dict set sram_buffers [$sram getName] [get_full_name $buffer]
    puts [format "cts: %s/clk hung on %s through %s, beside leaf %s %.1f um away" [$sram getName] [$feed getName] \
        [get_full_name $buffer] [$leaf getName] [expr {double($distance) / $dbu}]]
}

# Read the constraints as after the tree, so that the port budgets, the lanes' too, count from the
# mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set ::env(LANE_PORT_HOLD) $::env(CTS_PORT_HOLD)
read_sdc $::env(LANE_BUDGET_SDC)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_clock_tree 7_cts_built

# Return the mean of the early and late arrival of the clock at a pin.
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Feed an SRAM's buffer from higher up the tree while the SRAM is clocked later than the registers'
# mean. Far from the registers the nearest leaf is reached only over a long wire.
set mean [mean_clock_arrival clk ss]
dict for {sram name} $sram_buffers {
    set pin [get_pins $sram/clk]
    set input [[$block findInst $name] findITerm A]
    set arrival [pin_arrival $pin ss]
    set raised 0
    while {$arrival > $mean + $::env(CLOCK_TOLERANCE)} {
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set feed [[$driver findITerm A] getNet]
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        set arrival [pin_arrival $pin ss]
        incr raised
    }
    set_dont_touch [get_cells $name]
    puts [format "clock: %s/clk reached at %.1f ps (ss) from %s, %d levels up, mean %.1f ps" $sram $arrival \
        [[$input getNet] getName] $raised $mean]
}

# Delay each lane clock pin until the lane's registers meet the top's at the mean arrival. The tree
# builder reaches the pin early by the latest insertion of the lane's timing view, which leaves the
# lane's registers ahead of the top's by the gap between its latest and its mean insertion. The
# lane's own report gives the mean (LANE_INSERTION, slow corner).
set target [expr {[mean_clock_arrival clk ss] - $::env(LANE_INSERTION)}]
foreach lane [get_cells -filter "ref_name == $::env(LANE_MASTER)" *] {
    set name [get_full_name $lane]
    set pin [get_pins $name/clk]
    set box [[[$block findInst $name] findITerm clk] getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin]) / $dbu - $::env(MACRO_HALO) - 1.0}]]
    set arrival [pin_arrival $pin ss]
    set added 0
    while {$target - $arrival > $::env(CLOCK_TOLERANCE) && $added < 8} {
        set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [list $pin] -location $location \
            -buffer_name clkbuf_lane -net_name clknet_lane]
        set_dont_touch $buffer
        estimate_parasitics -placement
        set arrival [pin_arrival $pin ss]
        incr added
    }
    puts [format "clock: %s/clk reached at %.1f ps (ss) through %d added buffers, target %.1f ps" $name $arrival $added $target]
    puts [format "clock: %s/clk reached at %.1f ps (ff)" $name [pin_arrival $pin ff]]
}
report_clock_tree 7_cts_lanes
report_corners 7_cts_built

if {$::env(SCAN_LEAVES)} {
    source flow/top/scan_leaves.tcl
    estimate_parasitics -placement
}

# Repair setup at both corners, then legalise the new cells. Hold is left to the ECO on the
# extracted wires unless CTS_HOLD is set.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {$::env(CTS_HOLD)} {
    repair_hold
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 7_cts
report_corners 7_cts
report_design_area

save_stage 7_cts
