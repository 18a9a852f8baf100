# Timing view read-back in a dummy parent

set design $::env(DESIGN)
set results $::env(RESULTS)
set corner $::env(CORNER)
set mode $::env(MODE)
file mkdir $results

# Copy the routed netlist's ports into a parent that passes each one straight to the instance, so
# that the mode's constraints find every port under its own name.
set netlist [open $::env(NETLIST)]
set declarations {}
set connections {}
set inside 0
while {[gets $netlist line] >= 0} {
    if {[regexp "^module $design\\M" $line]} { set inside 1 }
    if {$inside && [regexp {^\s*endmodule} $line]} break
    if {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $line -> kind range name]} {
        lappend declarations "  $kind $range $name;"
        lappend connections ".$name\($name\)"
    }
}
close $netlist
if {![llength $connections]} {
    error "readback: no ports of $design in $::env(NETLIST)"
}
set parent_netlist $results/parent_${corner}_$mode.v
set out [open $parent_netlist w]
puts $out "module ${design}_parent ([join [lmap connection $connections {regsub {^\.(\S+)\(.*} $connection {\1}}] {, }]);"
puts $out [join $declarations \n]
puts $out "  $design u_$design ([join $connections {, }]);"
puts $out "endmodule"
close $out
puts "readback: parent of $design with [llength $connections] ports"

# Read the corner's cells and SRAMs, for the driving cell and the derates, and the view alone at
# that corner.
foreach library $::env(CELL_LIBS) { read_liberty $library }
read_liberty $::env(VIEW_LIB)
read_verilog $parent_netlist
link_design ${design}_parent

set instance [get_cells u_$design]
set cell [get_lib_cells -quiet */$design]
set library [expr {[llength $cell] ? [get_name [$cell liberty_library]] : "none"}]
puts "readback: u_$design links to $library/[get_property $instance ref_name]"

if {[catch {read_sdc $::env(MODE_SDC)} message]} {
    puts "readback: FAIL $::env(MODE_SDC) does not read: $message"
    exit 1
}
set procedures [concat [info commands at_mean_arrival] [info commands mean_clock_arrival]]
puts "readback: read $::env(MODE_SDC), sign-off procedures in the session: [expr {[llength $procedures] ? $procedures : "none"}]"

# Propagate the clock, because the port delays already hold the mean arrival at the registers.
# With an ideal clock the timer takes the view's own insertion off the clock pin, which would
# count the arrival twice.
set_propagated_clock [all_clocks]

set clocks [get_clocks -quiet *]
set clock_pin [get_pins u_$design/$::env(CLOCK_PORT)]
set pin_clocks [get_property $clock_pin clocks]
puts "readback: clocks [lmap clock $clocks {get_name $clock}], at u_$design/$::env(CLOCK_PORT): [lmap clock $pin_clocks {get_name $clock}]"
if {[llength $clocks]} {
    puts [format "readback: period %.1f" [get_property [lindex $clocks 0] period]]
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -fields {slew cap} -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "readback: %s %s %s setup WNS %.1f, hold WNS %.1f" $design $corner $mode $setup $hold]

# Fail on any miss, after every figure is printed.
set failures {}
if {$library ne "${design}_$corner"} { lappend failures "u_$design is not linked to the $corner view" }
if {[llength $procedures]} { lappend failures "the constraints need the sign-off procedures" }
if {![llength $clocks]} { lappend failures "the constraints make no clock" }
if {![llength $pin_clocks]} { lappend failures "no clock reaches u_$design/$::env(CLOCK_PORT)" }
if {abs($setup) > 1e20 || abs($hold) > 1e20} { lappend failures "no path is timed" }
foreach failure $failures { puts "readback: FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "readback: PASS $corner view of $design in $mode"
