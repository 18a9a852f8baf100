# Hold slack by endpoint

set out_file $::env(HOLD_ENDPOINTS)
puts "hold margin: endpoints to $out_file"

# Load a layout stage as its repair timed it
source flow/common/stage.tcl
source flow/common/corners.tcl
read_corner_libraries $::env(STAGE_CORNERS)
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Read the lane budgets where the stage read them, because their reference register is picked
# on the clock arrival of that moment: before any wires on the global routes (before), on the
# extracted wires in the ECO (after), or not at all (none).
if {$::env(STAGE_BUDGETS) eq "before"} {
    read_sdc $::env(LANE_BUDGET_SDC)
}
foreach corner $::env(STAGE_CORNERS) {
    read_spef -corner $corner $::env(STAGE_SPEF)
}
if {$::env(STAGE_BUDGETS) eq "after"} {
    read_sdc $::env(LANE_BUDGET_SDC)
}
set corners $::env(STAGE_CORNERS)

# Return the class of an endpoint pin.
proc endpoint_class {pin} {
    if {![string match */* [get_full_name $pin]]} {
        return port
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::env(LANE_MASTER)} {
        return lane
    }
    if {[string match fakeram* $master]} {
        return sram
    }
    switch [get_property $pin lib_pin_name] {
        D {return data}
        SI {return scan}
        SE {return scan_enable}
        ENA {return gate}
    }
    return other
}

# Return what a path starts from: a port, a lane or another cell.
proc start_kind {pin} {
    if {![string match */* [get_full_name $pin]]} {
        return port
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    return [expr {$master eq $::env(LANE_MASTER) ? "lane" : "cell"}]
}

# Mark the endpoints behind a hold buffer
set holds [get_cells -quiet hold*]
set repaired [dict create]
if {[llength $holds]} {
    set outputs [get_pins -of_objects $holds -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        dict set repaired [get_full_name $pin] 1
    }
}
puts "hold margin: [llength $holds] hold buffers reach [dict size $repaired] endpoints"

# Write the worst hold path of each endpoint at each corner
set out [open $out_file.new w]
puts $out [join {corner endpoint class repaired role slack_ps start_kind startpoint} \t]
foreach corner $corners {
    set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 -corner $corner]
    set worst ""
    foreach end $ends {
        set pin [$end pin]
        set name [get_full_name $pin]
        set slack [get_property $end slack]
        set start [get_property $end startpoint]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        puts $out [join [list $corner $name [endpoint_class $pin] [dict exists $repaired $name] [$end check_role] \
            [format %.3f $slack] [start_kind $start] [get_full_name $start]] \t]
    }
    puts [format "hold margin: %s, %d endpoints, worst hold slack %.3f ps" $corner [llength $ends] $worst]
}
close $out
file rename -force $out_file.new $out_file
puts "hold margin: wrote $out_file"
