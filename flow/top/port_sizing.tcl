# Lane input sizing on the flat routed design

# The inputs are measured as the flat table measures them, from the mean clock arrival at the
# registers of both levels and without reconvergence credit, which the layout's own budget check
# earns against its reference register.

set results $::env(RESULTS)
file mkdir $results
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

puts "sizing: $corner corner"
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
set lanes $::env(LANE_INSTANCES)
source scripts/flat_procs.tcl

link_flat func $corner $lanes
set period [get_property [get_clocks clk] period]
set mean [mean_clock_arrival clk]
set aim $::env(SIZING_AIM)
puts [format "sizing: %s mean clock arrival %.1f ps, aim %.1f ps under each budget" $corner $mean $aim]

proc is_register {cell} {
    set master [get_property $cell ref_name]
    return [expr {[string match "*DFF*" $master] || [string match "SDF*" $master]}]
}

proc is_repeater {cell} {
    set master [get_property $cell ref_name]
    return [expr {[string match "BUF*" $master] || [string match "INV*" $master] || [string match "HB*" $master]}]
}

# Return the cells that launch a lane input, from the pin back to its register: the repeaters
# passed and the register, the repeaters alone where a top port drives them, or an empty list
# where a gate lies between.
proc launch_cells {lane port} {
    set drivers [outer_pins $lane $port input]
    if {[llength $drivers] != 1} {
        return {}
    }
    set cells {}
    set driver [lindex $drivers 0]
    while {1} {
        set cell [get_cells -of_objects $driver]
        lappend cells $cell
        if {[is_register $cell]} {
            return $cells
        }
        if {![is_repeater $cell]} {
            return {}
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} {
            return {}
        }
        set driver ""
        foreach pin [get_pins -of_objects $net] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
                set driver $pin
            }
        }
        # A chain of repeaters from a top input port (the scan inputs that run through to a lane)
        # is sized as it stands.
        if {$driver eq "" && [llength [get_ports -quiet -of_objects $net]]} {
            return $cells
        }
        if {$driver eq ""} {
            return {}
        }
    }
}

# Return the other drive strengths of a cell's kind that are allowed. A register keeps its
# threshold flavour, as every flop of the top does; a repeater may also take the low one.
proc drive_variants {cell} {
    set master [get_property $cell ref_name]
    if {![regexp {^([A-Z]+[0-9]*)x[0-9]+f?_ASAP7_75t_([RL])$} $master -> kind flavour]} {
        return {}
    }
    set flavours [expr {[is_register $cell] ? [list $flavour] : {R L}}]
    set pins [lsort [lmap pin [get_lib_pins -of_objects [get_lib_cells */$master]] {get_property $pin name}]]
    set found {}
    foreach flavour $flavours {
        foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_$flavour] {
            set name [get_property $lib_cell name]
            if {$name eq $master || ![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_$flavour\$" $name]} continue
            set barred 0
            foreach pattern $::env(DONT_USE) {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            set other [lsort [lmap pin [get_lib_pins -of_objects $lib_cell] {get_property $pin name}]]
            if {!$barred && $other eq $pins && $name ni $found} {
                lappend found $name
            }
        }
    }
    return $found
}

# Return the used time and early margin of one lane pin.
proc measure {lane port direction} {
    global mean period
    return [pin_times [inner_pins $lane $port $direction] $direction $mean $period]
}

# Return the budget of a lane pin from the lane's port groups, or an empty string.
proc pin_budget {groups port direction} {
    foreach group $groups {
        lassign $group name group_direction patterns budget
        if {$group_direction eq $direction && [matches $port $patterns]} {
            return $budget
        }
    }
    return ""
}

proc apply_changes {changes side} {
    foreach change $changes {
        lassign $change name old new
        replace_cell [get_cells $name] [expr {$side eq "new" ? $new : $old}]
    }
}

set groups [lane_budgets $::env(LANE_TOML) func]

if {$corner eq "ss"} {
    # Size the launch path of each input over its budget less the aim, worst first. Each step
    # takes the one change that lowers the pin's time most, until the pin meets the aim or no
    # change gains 0.1 ps.
    set over {}
    foreach lane $lanes {
        foreach pin [get_pins -of_objects [get_cells $lane]] {
            set port [get_property $pin name]
            if {[get_property $pin direction] ne "input"} continue
            set budget [pin_budget $groups $port input]
            if {$budget eq ""} continue
            lassign [measure $lane $port input] used early
            if {$used ne "" && $used > $budget - $aim} {
                lappend over [list $lane $port $budget $used]
            }
        }
    }
    puts "sizing: [llength $over] lane inputs over their budget less $aim ps"

    set sized {}
    foreach entry [lsort -real -decreasing -index 3 $over] {
        lassign $entry lane port budget
        lassign [measure $lane $port input] before
        set cells [launch_cells $lane $port]
        if {![llength $cells]} {
            puts "sizing: $lane/$port skipped, neither a register nor a port drives its repeaters"
            continue
        }
        puts [format "sizing: %s/%s uses %.1f ps of %.0f, launched by %s" $lane $port $before $budget \
            [join [lmap cell $cells {format "%s (%s)" [get_full_name $cell] [get_property $cell ref_name]}] ", "]]
        set changes {}
        set used $before
        for {set step 1} {$step <= 6 && $used > $budget - $aim} {incr step} {
            set best ""
            set best_used $used
            foreach cell $cells {
                set current [get_property $cell ref_name]
                foreach master [drive_variants $cell] {
                    replace_cell $cell $master
                    lassign [measure $lane $port input] trial
                    if {$trial ne "" && $trial < $best_used - 0.1} {
                        set best [list [get_full_name $cell] $current $master]
                        set best_used $trial
                    }
                    replace_cell $cell $current
                }
            }
            if {$best eq ""} break
            apply_changes [list $best] new
            lappend changes $best
            set used $best_used
            puts [format "sizing: %s/%s step %d: %s %s to %s, %.1f ps" $lane $port $step {*}$best $used]
        }
        if {[llength $changes]} {
            lappend sized [list $lane $port $before $used $changes]
        }
        if {$used > $budget - $aim} {
            puts [format "sizing: %s/%s still over the aim at %.1f ps" $lane $port $used]
        }
    }

    set out [open $::env(SIZING_OUT) w]
    puts $out [list set sized $sized]
    close $out
    puts "sizing: [llength $sized] lane inputs sized, written to $::env(SIZING_OUT)"
} else {
    # Measure every lane pin's early margin and hold slack before the changes.
    proc lane_pin_state {} {
        global lanes groups
        set state {}
        foreach lane $lanes {
            foreach pin [get_pins -of_objects [get_cells $lane]] {
                set port [get_property $pin name]
                set direction [get_property $pin direction]
                if {[pin_budget $groups $port $direction] eq ""} continue
                set inner [inner_pins $lane $port $direction]
                lassign [measure $lane $port $direction] used early
                set hold ""
                foreach leaf $inner {
                    set slack [get_property $leaf slack_min]
                    if {[finite $slack]} {
                        set hold [expr {$hold eq "" ? $slack : min($hold, $slack)}]
                    }
                }
                if {$early ne ""} {
                    dict set state "$lane/$port" [list $direction $early $hold]
                }
            }
        }
        return $state
    }

    # Return the least early margin of each lane's outputs.
    proc output_floors {state} {
        set floors {}
        dict for {name figures} $state {
            lassign $figures direction early
            if {$direction ne "output"} continue
            set lane [lindex [split $name /] 0]
            if {![dict exists $floors $lane] || $early < [dict get $floors $lane]} {
                dict set floors $lane $early
            }
        }
        return $floors
    }

    # Compare a state with the one before any change: a pin fails where its early margin or hold
    # slack becomes negative, and a lane's outputs fail where their least early margin falls.
    # Clock pins that grow slow their neighbours' leaf by a few femtoseconds, so a single output
    # may lose a tenth of a picosecond above that floor.
    proc losses {before after} {
        set found {}
        dict for {name figures} $after {
            lassign $figures direction early hold
            lassign [dict get $before $name] - early_before hold_before
            if {$early < 0 && $early < $early_before - 0.05} {
                lappend found [format "%s early margin %.1f ps (was %.1f)" $name $early $early_before]
            }
            if {$hold ne "" && $hold < 0 && ($hold_before eq "" || $hold < $hold_before - 0.05)} {
                lappend found [format "%s hold slack %.1f ps (was %s)" $name $hold $hold_before]
            }
        }
        set floors_before [output_floors $before]
        dict for {lane floor} [output_floors $after] {
            set floor_before [dict get $floors_before $lane]
            if {$floor < $floor_before - 0.05} {
                lappend found [format "%s outputs' least early margin %.2f ps (was %.2f)" $lane $floor $floor_before]
            }
        }
        return $found
    }

    # Return the largest fall of any output's early margin, with its pin.
    proc output_fall {before after} {
        set worst 0.0
        set worst_name ""
        dict for {name figures} $after {
            lassign $figures direction early
            if {$direction ne "output"} continue
            set fall [expr {[lindex [dict get $before $name] 1] - $early}]
            if {$fall > $worst} {
                set worst $fall
                set worst_name $name
            }
        }
        return [list $worst $worst_name]
    }

    source $::env(SIZING_IN)
    set before [lane_pin_state]
    puts "sizing: [dict size $before] lane pins measured at FF"
    set kept {}
    foreach entry $sized {
        lassign $entry lane port ss_before ss_after changes
        apply_changes $changes new
        set after [lane_pin_state]
        set lost [losses $before $after]
        if {[llength $lost]} {
            apply_changes [lreverse $changes] old
            puts "sizing: $lane/$port changes dropped, hold at FF: [join $lost {; }]"
            continue
        }
        lassign [dict get $before $lane/$port] - early_before hold_before
        lassign [dict get $after $lane/$port] - early_after hold_after
        puts [format "sizing: %s/%s kept, FF early margin %.1f to %.1f ps, hold slack %.1f to %.1f ps" \
            $lane $port $early_before $early_after $hold_before $hold_after]
        lappend kept $entry
    }
    set after [lane_pin_state]
    dict for {lane floor} [output_floors $after] {
        puts [format "sizing: %s outputs' least early margin at FF %.2f ps (was %.2f)" $lane $floor \
            [dict get [output_floors $before] $lane]]
    }
    puts [format "sizing: largest fall of one output's early margin %.2f ps (%s)" {*}[output_fall $before $after]]

    set out [open $::env(SIZING_OUT) w]
    puts $out [list set sized $kept]
    close $out
    puts "sizing: [llength $kept] of [llength $sized] lane inputs kept, written to $::env(SIZING_OUT)"
}
