# Abstract read-back in a dummy parent

set design $::env(DESIGN)
set results $::env(RESULTS)
set margin $::env(PARENT_MARGIN)
file mkdir $results

# Count the signal ports of the routed netlist, which the abstract must carry.
set netlist [open $::env(NETLIST)]
set expected 0
set inside 0
while {[gets $netlist line] >= 0} {
    if {[regexp "^module $design\\M" $line]} { set inside 1 }
    if {$inside && [regexp {^\s*endmodule} $line]} break
    if {$inside && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*\S+;} $line -> kind range high low]} {
        incr expected [expr {$range eq "" ? 1 : abs($high - $low) + 1}]
    }
}
close $netlist
puts "readback: $::env(NETLIST) declares $expected ports of $design"

# Read the technology, the site and the abstract.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(ABSTRACT_LEF)
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    error "readback: $::env(ABSTRACT_LEF) has no macro $design"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "readback: macro %s, class %s, %.3f x %.3f um" $design [$master getType] $width $height]

# Make a parent of one instance and give it a die with a margin all round.
set parent_netlist $results/parent.v
set out [open $parent_netlist w]
puts $out "module ${design}_parent ();\n  $design u_$design ();\nendmodule"
close $out
read_verilog $parent_netlist
link_design ${design}_parent
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1 1 [expr {$die_width - 1}] [expr {$die_height - 1}]] -site $::env(SITE)

# Place the instance in the middle of the die.
set block [ord::get_db_block]
set instance [$block findInst u_$design]
$instance setOrient R0
$instance setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$instance setPlacementStatus FIRM
set box [$instance getBBox]
puts [format "readback: u_%s placed, outline (%.3f, %.3f) to (%.3f, %.3f) in a die of %.3f x %.3f um" $design \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $die_width $die_height]

# Count the pins that have a shape, by layer, and those that lie off the outline.
set signal 0
set shaped 0
set off_edge 0
set layers [dict create]
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signal
    set pins [$mterm getMPins]
    if {![llength $pins]} continue
    incr shaped
    set pin_box [$iterm getBBox]
    set on_edge [expr {[$pin_box xMin] == [$box xMin] || [$pin_box xMax] == [$box xMax]
                       || [$pin_box yMin] == [$box yMin] || [$pin_box yMax] == [$box yMax]}]
    if {!$on_edge} { incr off_edge }
    foreach geometry [[lindex $pins 0] getGeometry] {
        dict incr layers [[$geometry getTechLayer] getName]
        break
    }
}
puts "readback: $signal signal pins, $shaped with shapes, $off_edge off the outline"
dict for {layer count} $layers { puts "readback: pins on $layer: $count" }

write_def $results/parent.def
puts "readback: wrote $results/parent.def"

# Fail on any difference, after every figure is printed.
set failures {}
if {$signal != $expected} { lappend failures "the abstract has $signal signal pins, the netlist $expected" }
if {$shaped != $signal} { lappend failures "[expr {$signal - $shaped}] pins have no shape" }
if {$off_edge} { lappend failures "$off_edge pins lie off the outline" }
if {[$instance getPlacementStatus] ne "FIRM"} { lappend failures "the instance is not placed" }
foreach failure $failures { puts "readback: FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "readback: PASS abstract of $design"
