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

# Return the hold budget of each port group of a mode in ps, keyed by the group names that
# lane_budgets gives. This reader is kept out of flat_procs.tcl, because the sizing stage of the
# routed top sources that file and counts it in its stamp.
proc hold_budgets {toml mode} {
    set file [open $toml]
    set text [read $file]
    close $file
    set lows [dict create]
    foreach entry [split [regsub -all -line {^\[} $text "\x00\["] "\x00"] {
        if {![string match {\[\[timing.port\]\]*} $entry]} continue
        set fields [dict create]
        foreach {- key value} [regexp -all -inline -line {^\s*(\w+)\s*=\s*\[(.*)\]} $entry] {
            dict set fields $key [lmap item [split $value ,] {string trim $item { "}}]
        }
        if {![dict exists $fields name]} continue
        if {[dict exists $fields modes] && $mode ni [dict get $fields modes]} continue
        foreach direction {input output} {
            if {[dict exists $fields ${direction}_ns]} {
                set name "[join [dict get $fields name] {, }] ($direction)"
                dict set lows $name [expr {1000.0 * [lindex [dict get $fields ${direction}_ns] 0]}]
            }
        }
    }
    return $lows
}

# Return the mean clock arrival at the top's own registers, midway between each one's early and late
# rising arrival. The budget files count from this mean, so the flat figures do too.
proc top_mean_arrival {lanes} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lsearch -exact $lanes [lindex [split $name /] 0]] >= 0} continue
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {!$count} {
        error "flat: no register of the top has a clock arrival"
    }
    return [expr {$total / $count}]
}

set rows {}
foreach mode {func shift} {
    puts "flat: $corner $mode: link and parasitics"
    set sta_crpr_enabled 1
    link_flat $mode $corner $lanes
    set period [get_property [get_clocks clk] period]
    set mean [top_mean_arrival $lanes]
    puts [format "flat: %s %s mean clock arrival %.1f ps at the top's registers, %.1f ps at those of both levels" \
        $corner $mode $mean [mean_clock_arrival clk]]

    # Time the whole design flat, with reconvergence credit as sign-off takes it
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set setup_tns [total_negative_slack -max]
    set hold_tns [total_negative_slack -min]
    puts [format "flat: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, mean clock arrival %.1f ps" \
        $corner $mode $setup $setup_tns $hold $hold_tns $mean]
    lappend rows [list summary $mode $corner $setup $setup_tns $hold $hold_tns $mean]
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/${mode}_${corner}_setup.txt
    report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/${mode}_${corner}_hold.txt

    # Read the budgets of both sides
    set groups [lane_budgets $::env(LANE_TOML) $mode]
    set lows [hold_budgets $::env(LANE_TOML) $mode]
    set group_budgets [lmap group $groups {
        list [lindex $group 0] [lindex $group 1] [lindex $group 3] [dict get $lows [lindex $group 0]]
    }]
    lappend rows [list groups $mode $corner $group_budgets]

    # Sort every lane pin into its group and take its flat slacks, still with the credit
    set found {}
    foreach lane $lanes {
        foreach port [get_pins -of_objects [get_cells $lane]] {
            set port_name [get_property $port name]
            set direction [get_property $port direction]

            # Find the budget group
            set name ""
            set budget ""
            set low ""
            foreach group $groups {
                lassign $group group_name group_direction patterns group_budget
                if {$group_direction eq $direction && [matches $port_name $patterns]} {
                    set name $group_name
                    set budget $group_budget
                    set low [dict get $lows $group_name]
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
            set setup_slack ""
            set hold_slack ""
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
                set setup_slacks {}
                set hold_slacks {}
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
            }
            lappend found [list $lane $port_name $direction $name $budget $low $reason $setup_slack $hold_slack]
        }
    }

    # Link again with the top's port delays counted from the mean as a number, as the hand-off
    # constraints give them. The mode's own constraints count them from the register that
    # at_mean_arrival picks, which in a flat session may be a lane register, and its late and
    # early clock lie about 30 and 18 ps from the top's mean at SS. That offset would be charged to
    # every scan group, which runs to the west ports, and to no other.
    set arrival_log $results/arrival_${mode}_$corner.log
    set file [open $arrival_log w]
    puts $file [format "arrival: %s %s %s mean clock arrival at the registers %.1f ps" $::env(DESIGN) $corner $mode $mean]
    close $file
    set mean_sdc $results/${mode}_${corner}_mean.sdc
    puts "flat: [exec python3 scripts/handoff_sdc.py $::env([string toupper $mode]_SDC) --arrival $arrival_log --out $mean_sdc]"
    link_design $::env(DESIGN)
    read_spef $::env(TOP_[string toupper $corner]_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(LANE_[string toupper $corner]_SPEF)
    }
    read_sdc $mean_sdc
    set_propagated_clock [all_clocks]

    # Take each pin's times with the credit first, for the report of what it is worth
    set sta_crpr_enabled 1
    set credited [dict create]
    foreach item $found {
        lassign $item lane port_name direction name budget low reason
        if {$reason eq ""} {
            dict set credited $lane/$port_name [pin_times [inner_pins $lane $port_name $direction] $direction $mean $period]
        }
    }

    # Measure what the top side uses of every lane pin, from the mean clock arrival, with the
    # reconvergence credit switched off. A lane output's required time would otherwise earn credit
    # for the clock path that its capture register in the top shares with the launch register in
    # the lane, which a budget cannot count on and an input's arrival never gets.
    set sta_crpr_enabled 0
    set credit [dict create input {0 ""} output {0 ""}]
    foreach item $found {
        lassign $item lane port_name direction name budget low reason setup_slack hold_slack
        set used ""
        set early ""
        set state excused
        if {$reason eq ""} {
            lassign [pin_times [inner_pins $lane $port_name $direction] $direction $mean $period] used early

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

            # Note the largest credit taken away on either side
            lassign [dict get $credited $lane/$port_name] used_credited early_credited
            if {$used ne "" && $used_credited ne ""} {
                set change [expr {max($used - $used_credited, $early_credited - $early)}]
                if {$change > [lindex [dict get $credit $direction] 0]} {
                    dict set credit $direction [list $change $lane/$port_name]
                }
            }
        }
        lappend rows [list pin $mode $corner $lane $port_name $direction $name $budget $low $used $early $setup_slack $hold_slack $state $reason]
    }
    dict for {direction largest} $credit {
        lassign $largest change pin
        puts [format "flat: %s %s: without reconvergence credit the lane %ss lose up to %.1f ps%s" \
            $corner $mode $direction $change [expr {$pin eq "" ? "" : " ($pin)"}]]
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
