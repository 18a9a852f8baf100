# Flat timing over both levels

set results $::env(RESULTS)
file mkdir $results
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Load one corner alone, as sign-off does. Both netlists are linked into one design, each lane
# instance taking the lane's own netlist, and each level gets its own extracted parasitics.
puts "flat: $corner corner"
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
set lanes $::env(LANE_INSTANCES)

# Return the lane port groups, each as {name direction patterns budget_max_ps}, for a mode, from the
# lane's [[timing.port]] entries. An entry with modes applies to those modes only.
proc lane_budgets {toml mode} {
    set groups {}
    set entry ""
    set inside 0
    set file [open $toml]
    set lines [split [read $file] "\n"]
    close $file
    lappend lines {[end]}
    foreach line $lines {
        if {[string match {\[*} $line]} {
            if {[dict exists $entry name] && (![dict exists $entry modes] || $mode in [dict get $entry modes])} {
                foreach direction {input output} {
                    if {[dict exists $entry $direction]} {
                        set budget [expr {1000.0 * [lindex [dict get $entry $direction] 1]}]
                        set name "[join [dict get $entry name] {, }] ($direction)"
                        lappend groups [list $name $direction [dict get $entry name] $budget]
                    }
                }
            }
            set inside [expr {$line eq {[[timing.port]]}}]
            set entry ""
            continue
        }
        if {!$inside || ![regexp {^\s*(\w+)\s*=\s*\[(.*)\]} $line -> key value]} continue
        set items [lmap item [split $value ,] {string trim $item { "}}]
        switch $key {
            name {dict set entry name $items}
            modes {dict set entry modes $items}
            input_ns {dict set entry input $items}
            output_ns {dict set entry output $items}
        }
    }
    return $groups
}

# Return the leaf pins inside a lane instance on the net of one of its ports.
proc inner_pins {lane port direction} {
    set found {}
    foreach pin [get_pins -of_objects [get_nets $lane/$port]] {
        if {[get_property $pin is_hierarchical]} continue
        set pin_direction [get_property $pin direction]
        if {($direction eq "input" && $pin_direction eq "input") || ($direction eq "output" && $pin_direction eq "output")} {
            lappend found $pin
        }
    }
    return $found
}

# Return the leaf pins on the top's side of a lane port, its drivers for an input and its loads
# for an output.
proc outer_pins {lane port direction} {
    set found {}
    foreach net [get_nets -quiet -of_objects [get_pins $lane/$port]] {
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin is_hierarchical]} continue
            set pin_direction [get_property $pin direction]
            if {($direction eq "input" && $pin_direction eq "output") || ($direction eq "output" && $pin_direction eq "input")} {
                lappend found $pin
            }
        }
    }
    return $found
}

# Return whether a value that the timer gives is a finite number. It gives INF where no path is
# timed, and Tcl reads that as a double.
proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# Return the early and the late time that a report of arrival or required times prints for clk,
# each the outer one over rise and fall: for arrivals the earliest early and the latest late one,
# for required times the latest early (hold) and the earliest late (setup) one.
proc clock_times {command pin} {
    with_output_to_variable text [list $command -digits 3 $pin]
    set early {}
    set late {}
    foreach {all first second} [regexp -all -inline {[rf]\s+(\S+):(\S+)} $text] {
        if {[finite $first]} {
            lappend early $first
        }
        if {[finite $second]} {
            lappend late $second
        }
    }
    if {![llength $early] || ![llength $late]} {
        return {}
    }
    if {$command eq "report_arrival"} {
        return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
    return [list [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late]]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set rows {}
foreach mode {func shift} {
    puts "flat: $corner $mode: link and parasitics"
    link_design $::env(DESIGN)
    read_spef $::env(TOP_[string toupper $corner]_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(LANE_[string toupper $corner]_SPEF)
    }

    # Read the mode's constraints as after the tree, so that the budgets count from the mean
    # clock arrival at the registers of both levels.
    set ::clock_tree_built 1
    read_sdc $::env([string toupper $mode]_SDC)
    set_propagated_clock [all_clocks]
    set period [get_property [get_clocks clk] period]
    set mean [mean_clock_arrival clk]

    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set setup_tns [total_negative_slack -max]
    set hold_tns [total_negative_slack -min]
    puts [format "flat: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, mean clock arrival %.1f ps" \
        $corner $mode $setup $setup_tns $hold $hold_tns $mean]
    lappend rows [list summary $mode $corner $setup $setup_tns $hold $hold_tns $mean]
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/${mode}_${corner}_setup.txt
    report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/${mode}_${corner}_hold.txt

    # Measure what the top side uses of every lane pin, from the mean clock arrival. An input
    # uses the time until it reaches the lane's first cell, an output the time from the lane's
    # driver to the end of the period. At the early side the budget is 0: an input must not reach
    # the lane before the mean, and no top register may need an output held past the mean.
    set groups [lane_budgets $::env(LANE_TOML) $mode]
    set group_budgets [lmap group $groups {list [lindex $group 0] [lindex $group 1] [lindex $group 3]}]
    lappend rows [list groups $mode $corner $group_budgets]
    foreach lane $lanes {
        foreach port [get_pins -of_objects [get_cells $lane]] {
            set port_name [get_property $port name]
            set direction [get_property $port direction]

            # Find the budget group
            set name ""
            set budget ""
            foreach group $groups {
                lassign $group group_name group_direction patterns group_budget
                if {$group_direction eq $direction && [matches $port_name $patterns]} {
                    set name $group_name
                    set budget $group_budget
                    break
                }
            }

            # Excuse a pin that no path can cross, naming the cause. The clock pin has no budget,
            # and part_valid, which the top leaves open, has no required time.
            set pins [inner_pins $lane $port_name $direction]
            set clock 0
            foreach pin $pins {
                if {[sta::is_clock $pin]} {
                    set clock 1
                }
            }
            set values [lsort -unique [lmap pin $pins {sta::pin_sim_logic_value $pin}]]
            set used ""
            set early ""
            set setup_slack ""
            set hold_slack ""
            set state excused
            if {![llength $pins]} {
                set reason "unconnected inside the lane"
            } elseif {$clock} {
                set reason "clock pin"
            } elseif {$values in {0 1}} {
                set reason "constant $values in this mode"
            } elseif {![llength [outer_pins $lane $port_name $direction]]} {
                set reason [expr {$direction eq "input" ? "undriven at the top" : "unconnected at the top"}]
            } else {
                set reason ""
            }

            # Time the pin at the lane's own cells
            if {$reason eq ""} {
                set setup_slacks {}
                set hold_slacks {}
                foreach pin $pins {
                    if {$direction eq "input"} {
                        lassign [clock_times report_arrival $pin] first last
                        if {$first ne ""} {
                            set pin_used [expr {$last - $mean}]
                            set pin_early [expr {$first - $mean}]
                        }
                    } else {
                        lassign [clock_times report_required $pin] first last
                        if {$first ne ""} {
                            set pin_used [expr {$period + $mean - $last}]
                            set pin_early [expr {$mean - $first}]
                        }
                    }
                    if {$first ne ""} {
                        set used [expr {$used eq "" ? $pin_used : max($used, $pin_used)}]
                        set early [expr {$early eq "" ? $pin_early : min($early, $pin_early)}]
                    }
                    set pin_slack [get_property $pin slack_max]
                    if {[finite $pin_slack]} {
                        lappend setup_slacks $pin_slack
                    }
                    set pin_slack [get_property $pin slack_min]
                    if {[finite $pin_slack]} {
                        lappend hold_slacks $pin_slack
                    }
                }
                if {[llength $setup_slacks]} {
                    set setup_slack [tcl::mathfunc::min {*}$setup_slacks]
                }
                if {[llength $hold_slacks]} {
                    set hold_slack [tcl::mathfunc::min {*}$hold_slacks]
                }

                # Name what is missing
                set lacking {}
                if {$budget eq ""} {
                    lappend lacking "no budget"
                }
                if {$used eq ""} {
                    lappend lacking [expr {$direction eq "input" ? "no arrival" : "no required time"}]
                }
                if {$setup_slack eq ""} {
                    lappend lacking "no setup path"
                }
                if {$hold_slack eq ""} {
                    lappend lacking "no hold path"
                }
                set reason [join $lacking ", "]
                set state [expr {[llength $lacking] ? "missing" : "timed"}]
            }
            lappend rows [list pin $mode $corner $lane $port_name $direction $name $budget $used $early $setup_slack $hold_slack $state $reason]
        }
    }
    puts "flat: $corner $mode: lane pins measured"
}

# Write the figures for the table, with the lane's pins, against which the table checks them.
set ports [lmap port [get_pins -of_objects [get_cells [lindex $lanes 0]]] {
    list [get_property $port name] [get_property $port direction]
}]
set out [open $results/flat_$corner.tcl w]
puts $out [list set lanes $lanes]
puts $out [list set ports $ports]
puts $out [list set rows $rows]
close $out
puts "flat: wrote $results/flat_$corner.tcl"
