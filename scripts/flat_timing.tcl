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

source scripts/flat_procs.tcl

set rows {}
foreach mode {func shift} {
    puts "flat: $corner $mode: link and parasitics"
    link_flat $mode $corner $lanes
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
                lassign [pin_times $pins $direction $mean $period] used early
                foreach pin $pins {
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
