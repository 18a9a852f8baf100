# Lane clock tree

source flow/common/stage.tcl
source flow/common/corners.tcl
read_corner_libraries {ss ff}
read_db $results/7_dplace.odb
read_constraints

# Price clock wires on the layer that carries the trunks; the platform's value is far higher.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Take the key SRAM off the clock net. The tree builder would give it a macro tree of its own,
# clocked apart from the registers, so it joins the register tree once that stands.
set block [ord::get_db_block]
set sram ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram $inst
    }
}
set sram_clock [$sram findITerm clk]
set clock_net [$sram_clock getNet]
$sram_clock disconnect
puts "cts: [$sram getName]/clk taken off [$clock_net getName]"

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -no_inverters

# Return 1 if the net is reached from the clock port through buffers alone.
proc ungated {net} {
    while {[$net getBTerms] eq ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# Hang the SRAM's clock pin on the nearest ungated leaf net of the register tree, and give that leaf
# the largest buffer. The pin loads 25 fF, which a small leaf buffer turns into a slow edge at every
# register of the leaf.
set pin_box [$sram_clock getBBox]
set sram_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set sram_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set leaves {}
set best ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$leaf getName]]} continue
    dict set leaves [$leaf getName] 1
    if {![ungated $leaf]} continue
    foreach iterm [$leaf getITerms] {
        if {![$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $sram_x) + abs(([$box yMin] + [$box yMax]) / 2 - $sram_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf [$iterm getInst]]
        }
    }
}
lassign $best distance leaf driver
$sram_clock connect $leaf
set strongest [lindex $::env(CTS_BUFFERS) end]
puts [format "cts: %s/clk hung on %s, driven by %s (%s, now %s) %.1f um away" [$sram getName] [$leaf getName] \
    [$driver getName] [[$driver getMaster] getName] $strongest [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
$driver swapMaster [[ord::get_db] findMaster $strongest]

read_built_constraints
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_clock_tree 8_cts_built
report_corners 8_cts_built

# Repair setup and hold at both corners, then legalise the new cells.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 8_cts
report_corners 8_cts
report_design_area

save_stage 8_cts
