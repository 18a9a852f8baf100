#!/usr/bin/env tclsh
# Lane-port slack table

# Usage: lane_port_table.tcl TABLE FIGURES... where each FIGURES file is written by flat_timing.tcl.
# The listing of every pin is written beside TABLE, as a CSV file of the same name.
package require csv

lassign $argv table
set figures [lrange $argv 1 end]
set listing [file rootname $table].csv
set modes {func shift}
set states {timed excused missing}

# Return the lines of a reStructuredText simple table.
proc simple_table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq {}} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return $lines
}

proc format_figure {value pattern} {
    if {$value eq ""} {
        return ""
    }
    return [format $pattern $value]
}

# Read the figures
set summaries {}
set groups [dict create]
set pins {}
set problems {}
set corners {}
set all_lanes ""
set all_ports ""
foreach file $figures {
    puts "table: reading $file"
    unset -nocomplain lanes ports rows
    source $file
    if {![info exists lanes] || ![info exists ports] || ![info exists rows]} {
        lappend problems "$file holds no lanes, ports or rows"
        continue
    }
    if {$all_lanes eq ""} {
        set all_lanes $lanes
        set all_ports $ports
    } elseif {$lanes ne $all_lanes || $ports ne $all_ports} {
        lappend problems "$file names other lanes or pins than [lindex $figures 0]"
    }

    # Sort its rows
    set file_corners {}
    set file_modes {}
    set seen [dict create]
    foreach row $rows {
        switch [lindex $row 0] {
            summary {
                lappend summaries [lrange $row 1 end]
                lappend file_modes [lindex $row 1]
                lappend file_corners [lindex $row 2]
            }
            groups {
                dict set groups [lindex $row 1] [lindex $row 2] [lindex $row 3]
                foreach group [lindex $row 3] {
                    lassign $group name direction - low
                    if {$direction eq "input" && $low < 0} {
                        lappend problems "$file: $name has a hold budget of $low ps, which must be 0 or more"
                    } elseif {$direction eq "output" && $low > 0} {
                        lappend problems "$file: $name has a hold budget of $low ps, which must be 0 or less"
                    }
                }
            }
            pin {
                lassign $row - mode corner lane port direction group budget low used early setup hold state reason
                dict incr seen "$mode $corner $lane $port"
                set figures_given [lmap value [list $budget $low $used $early $setup $hold] {
                    expr {[string is double -strict $value] && abs($value) < 1e20}
                }]
                if {[llength $row] != 15 || $state ni $states} {
                    lappend problems "$file: malformed row for $mode $corner $lane $port"
                    continue
                }
                if {$state eq "timed" && 0 in $figures_given} {
                    lappend problems "$file: $mode $corner $lane $port is timed but lacks a figure"
                    continue
                }
                if {$state ne "timed" && $reason eq ""} {
                    lappend problems "$file: $mode $corner $lane $port is $state with no reason"
                    continue
                }
                lappend pins [lrange $row 1 end]
            }
            default {
                lappend problems "$file: unknown row [lindex $row 0]"
            }
        }
    }

    # Check that every pin of every lane was taken in each mode
    set file_corners [lsort -unique $file_corners]
    if {[llength $file_corners] != 1} {
        lappend problems "$file holds corners '$file_corners', not one"
        continue
    }
    set corner [lindex $file_corners 0]
    if {$corner in $corners} {
        lappend problems "$file repeats corner $corner"
    }
    lappend corners $corner
    foreach mode $modes {
        if {$mode ni $file_modes || ![dict exists $groups $mode $corner]} {
            lappend problems "$file holds no $mode mode"
            continue
        }
        foreach lane $lanes {
            foreach port $ports {
                set key "$mode $corner $lane [lindex $port 0]"
                if {![dict exists $seen $key]} {
                    lappend problems "$file has no row for $key"
                } elseif {[dict get $seen $key] > 1} {
                    lappend problems "$file has [dict get $seen $key] rows for $key"
                }
                dict unset seen $key
            }
        }
    }
    foreach key [dict keys $seen] {
        lappend problems "$file has a row for $key, which is no lane pin"
    }
}
if {![llength $figures]} {
    lappend problems "no figures were given"
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "table: FAIL $problem"
    }
    if {[llength $problems] > 20} {
        puts "table: and [expr {[llength $problems] - 20}] more"
    }
    puts "table: FAIL the figures are incomplete, so neither $table nor $listing was written"
    exit 1
}
puts "table: [llength $pins] pin rows, [llength $all_ports] pins on each of [llength $all_lanes] lanes"
if {![llength [lsearch -all -index 12 $pins timed]]} {
    puts "table: FAIL no lane pin was timed"
    exit 1
}

# Gather the timed pins by group
set timed [dict create]
foreach pin $pins {
    lassign $pin mode corner lane port direction group budget low used early setup hold state reason
    if {$state eq "timed"} {
        dict lappend timed "$mode $corner $lane $group" $pin
    }
}

set failures {}
set out [open $table w]
puts $out ".. Generated by scripts/lane_port_table.tcl from the flat timing runs (make top-flat); do not edit."
puts $out ""
puts $out "Lane-port slack, flat"
puts $out "====================="
puts $out ""
puts $out "Both levels are timed flat with their extracted parasitics, each lane instance with the lane's"
puts $out "own netlist and SPEF, in each mode at the SS and FF corners, one corner a session. Times are in"
puts $out "ps and count from the mean clock arrival at the top's registers, as the budget files do. The summary below is"
puts $out "true flat timing, with the reconvergence credit that sign-off takes and with the top's port"
puts $out "delays counted from the register that the mode's constraints pick. The group tables count the"
puts $out "port delays from the mean as a number, as the hand-off constraints do, so the scan groups, which"
puts $out "run to the west ports, are not charged that register's offset from the mean."
puts $out ""

set rows {}
foreach mode $modes {
    foreach corner {ss ff} {
        foreach summary $summaries {
            lassign $summary summary_mode summary_corner setup setup_tns hold hold_tns mean
            if {$summary_mode ne $mode || $summary_corner ne $corner} continue
            lappend rows [list $mode $corner [format %.1f $setup] [format %.1f $setup_tns] [format %.1f $hold] \
                [format %.1f $hold_tns] [format %.1f $mean]]
        }
    }
}
puts $out [join [simple_table {mode corner {setup WNS} {setup TNS} {hold WNS} {hold TNS} {mean arrival}} $rows] "\n"]
puts $out ""

puts $out "The used times and both margins of the group tables are measured without reconvergence credit"
puts $out "between the levels, because a budget cannot count on the clock path that a register in the top"
puts $out "shares with one in the lane. An input is measured by its arrival at the lane's first cell, which"
puts $out "has no credit anyway, and an output by its required time at the lane's driver, taken with the"
puts $out "credit switched off. The slack is the worst flat setup slack through the group's ports, with the"
puts $out "credit, as in the summary."
puts $out ""
puts $out "A port group's budget is the share of the period that the top side may use. An input uses the"
puts $out "time until it reaches the lane's first cell, an output the time from the lane's driver to the"
puts $out "end of the period, and the margin is the budget less the most that any port of the group uses."
puts $out "The hold budget is the earliest time after the mean at which the top may change an input, or"
puts $out "for an output minus the time after the mean until which the lane holds it. The early margin is"
puts $out "how far after that time the earliest input arrives, or how far before the lane stops holding"
puts $out "an output the top's capture registers stop needing it. A row is within its budget when its"
puts $out "margin is 0 or more at SS and its early margin is 0 or more at FF. A row that is not reads no"
puts $out "in the last column, and make top-flat fails. The worst port is the one that uses the most at SS"
puts $out "and the one with the least early margin at FF."
puts $out ""
puts $out "Every pin's own figures, with its hold slack, are listed in the CSV file of the same name beside"
puts $out "this table. A pin that no path crosses (the clock pin, a pin held constant in the mode or an"
puts $out "output that the top leaves open) is counted in no group and is listed there with its cause."

foreach mode $modes {
    foreach corner {ss ff} {
        if {![dict exists $groups $mode $corner]} continue
        set rows {}
        foreach group [dict get $groups $mode $corner] {
            lassign $group name - budget low
            foreach lane $all_lanes {
                if {![dict exists $timed "$mode $corner $lane $name"]} continue
                set group_pins [dict get $timed "$mode $corner $lane $name"]

                # Take the worst pins of the group
                set most_used -1e9
                set least_early 1e9
                set slack 1e9
                set latest ""
                set earliest ""
                foreach pin $group_pins {
                    lassign $pin - - - port - - - - used early setup
                    if {$used > $most_used} {
                        set most_used $used
                        set latest $port
                    }
                    if {$early < $least_early} {
                        set least_early $early
                        set earliest $port
                    }
                    set slack [expr {min($slack, $setup)}]
                }
                set margin [expr {$budget - $most_used}]
                set early_margin [expr {$least_early - $low}]

                # Judge setup at SS and hold at FF
                if {$corner eq "ss"} {
                    set within [expr {$margin >= 0}]
                    set worst $latest
                } else {
                    set within [expr {$early_margin >= 0}]
                    set worst $earliest
                }
                lappend rows [list $name $lane [format %.0f $budget] [format %.1f $most_used] [format %.1f $margin] \
                    [format %.0f $low] [format %.1f $early_margin] [format %.1f $slack] [llength $group_pins] $worst \
                    [expr {$within ? "yes" : "no"}]]
                if {!$within} {
                    lappend failures [format "%s %s %s %s: %s %.1f ps (%s)" $mode $corner $lane $name \
                        [expr {$corner eq "ss" ? "margin" : "early margin"}] \
                        [expr {$corner eq "ss" ? $margin : $early_margin}] $worst]
                }
            }
        }
        if {![llength $rows]} continue
        set title "$mode, [string toupper $corner]"
        puts $out ""
        puts $out $title
        puts $out [string repeat - [string length $title]]
        puts $out ""
        puts $out [join [simple_table {group instance budget used margin {hold budget} {early margin} slack {pins timed} \
            {worst port} {within budget}} $rows] "\n"]
    }
}
close $out
puts "table: wrote $table"

# Write the listing, pin by pin
set out [open $listing w]
puts $out "# Generated by scripts/lane_port_table.tcl from the flat timing runs (make top-flat); do not edit."
puts $out [csv::join {mode corner instance pin direction group budget_ps used_ps margin_ps hold_budget_ps \
    early_margin_ps setup_slack_ps hold_slack_ps reason}]
set untimed {}
set count 0
foreach mode $modes {
    foreach corner $corners {
        foreach lane $all_lanes {
            set lane_pins {}
            foreach pin $pins {
                lassign $pin pin_mode pin_corner pin_lane port
                if {$pin_mode eq $mode && $pin_corner eq $corner && $pin_lane eq $lane} {
                    dict set lane_pins $port $pin
                }
            }
            foreach port [lsort -dictionary [dict keys $lane_pins]] {
                lassign [dict get $lane_pins $port] - - - - direction group budget low used early setup hold state reason
                set margin [expr {$budget ne "" && $used ne "" ? $budget - $used : ""}]
                set early_margin [expr {$low ne "" && $early ne "" ? $early - $low : ""}]
                puts $out [csv::join [list $mode $corner $lane $port $direction $group [format_figure $budget %.0f] \
                    [format_figure $used %.1f] [format_figure $margin %.1f] [format_figure $low %.0f] \
                    [format_figure $early_margin %.1f] [format_figure $setup %.1f] [format_figure $hold %.1f] $reason]]
                incr count
                if {$state eq "missing"} {
                    lappend untimed "$mode $corner $lane $port: $reason"
                }
            }
        }
    }
}
close $out
puts "table: wrote $listing, $count rows"

# Report the verdict
foreach failure $failures {
    puts "table: FAIL $failure"
}
foreach pin $untimed {
    puts "table: FAIL $pin"
}
if {[llength $failures]} {
    puts "table: [llength $failures] port groups outside their budget"
}
if {[llength $untimed]} {
    puts "table: [llength $untimed] lane pins not timed"
}
if {[llength $failures] || [llength $untimed]} {
    exit 1
}
puts "table: every lane port group within its budget"
