# Flow checks for CI

source flow/common/stage.tcl
read_libraries
read_db $results/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "check: FAIL $message"
    incr failures
}

# Find endpoints that no clock or delay times under the mode's constraints.
read_sdc $::env(SDC_FILE)
set mode [file rootname [file tail $::env(SDC_FILE)]]
set report $results/reports/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks > $report

# Keep the notes that name no gap (SETUP_NOTES) apart from the gaps.
set gaps 0
set channel [open $report]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[info exists ::env(SETUP_NOTES)] && $::env(SETUP_NOTES) ne "" && [regexp -- $::env(SETUP_NOTES) $line]} {
        puts "check: note: $line"
    } else {
        incr gaps
    }
}
close $channel
if {$gaps} {
    fail "$mode: check_setup finds $gaps gaps, see $report"
} else {
    puts "check: $mode constraints cover every endpoint"
}

# Each macro is placed and fixed, inside the core, on the manufacturing grid and clear of the others.
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros looked at"
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
} else {
    puts "check: placement is legal"
}

# Look for a supply pin that the stage left open, on the database as saved, and a broken grid.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open < 10} {
                puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
            incr open
        }
    }
}
if {$open} {
    fail "$open supply pins are not connected"
} else {
    puts "check: every supply pin is connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures} {
    puts "check: $failures failures"
    exit 1
}
puts "check: passed"
