# Flat timing procedures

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

# Link both levels for one mode: each lane instance takes the lane's own netlist, each level its
# own extracted parasitics, and the mode's constraints are read as after the tree, so that the
# budgets count from the mean clock arrival at the registers of both levels.
proc link_flat {mode corner lanes} {
    link_design $::env(DESIGN)
    read_spef $::env(TOP_[string toupper $corner]_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(LANE_[string toupper $corner]_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env([string toupper $mode]_SDC)
    set_propagated_clock [all_clocks]
}

# Return what the top side uses of a lane pin and its early margin, from the mean clock arrival,
# over the lane's own cells on the pin's net. An input uses the time until it reaches the lane's
# first cell, an output the time from the lane's driver to the end of the period. Both are empty
# where no path is timed.
proc pin_times {pins direction mean period} {
    set used ""
    set early ""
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
    }
    return [list $used $early]
}
