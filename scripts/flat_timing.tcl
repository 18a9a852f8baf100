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

# Return the early and the late time that a report of arrival or required times prints for clk,
# each the outer one over rise and fall: for arrivals the earliest early and the latest late one,
# for required times the latest early (hold) and the earliest late (setup) one.
proc clock_times {command pin} {
    with_output_to_variable text [list $command -digits 3 $pin]
    set early {}
    set late {}
    foreach {all first second} [regexp -all -inline {[rf]\s+(\S+):(\S+)} $text] {
        if {[string is double -strict $first]} {
            lappend early $first
        }
        if {[string is double -strict $second]} {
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

    # Measure what the top side uses of each lane port, from the mean clock arrival. An input
    # uses the time until it reaches the lane's first cell, an output the time from the lane's
    # driver to the end of the period. At the early side the budget is 0: an input must not reach
    # the lane before the mean, and no top register may need an output held past the mean.
    foreach group [lane_budgets $::env(LANE_TOML) $mode] {
        lassign $group name direction patterns budget
        foreach lane $lanes {
            set most_used -1e9
            set least_margin 1e9
            set slack 1e9
            set worst ""
            set ports 0
            foreach port [get_pins -of_objects [get_cells $lane] -filter "direction == $direction"] {
                set port_name [get_property $port name]
                if {![matches $port_name $patterns]} continue
                foreach pin [inner_pins $lane $port_name $direction] {
                    if {$direction eq "input"} {
                        lassign [clock_times report_arrival $pin] first last
                        if {$first eq ""} continue
                        set used [expr {$last - $mean}]
                        set margin [expr {$first - $mean}]
                    } else {
                        lassign [clock_times report_required $pin] first last
                        if {$first eq ""} continue
                        set used [expr {$period + $mean - $last}]
                        set margin [expr {$mean - $first}]
                    }
                    if {$used > $most_used} {
                        set most_used $used
                        set worst $port_name
                    }
                    set least_margin [expr {min($least_margin, $margin)}]
                    set pin_slack [get_property $pin slack_max]
                    if {[string is double -strict $pin_slack]} {
                        set slack [expr {min($slack, $pin_slack)}]
                    }
                    incr ports
                }
            }
            if {!$ports} continue
            lappend rows [list port $mode $corner $lane $name $budget $most_used $least_margin $slack $worst $ports]
        }
    }
    puts "flat: $corner $mode: lane ports measured"
}

# Write the figures for the table.
set out [open $results/flat_$corner.tcl w]
puts $out [list set rows $rows]
close $out
puts "flat: wrote $results/flat_$corner.tcl"
