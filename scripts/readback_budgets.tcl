# Lane budgets read-back in the routed top

set results $::env(RESULTS)
set corner $::env(CORNER)
set mode $::env(MODE)
file mkdir $results

# Read the top at one corner with its parasitics and the lane as its timing view.
foreach library $::env(LIB_FILES) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# Read the mode's constraints of the same corner, then the budgets, as a top that places the lane
# would. Both already hold the mean clock arrival, so the clocks are propagated before the budgets.
if {[catch {read_sdc $::env(MODE_SDC)} message]} {
    puts "readback: FAIL $::env(MODE_SDC) does not read: $message"
    exit 1
}
set_propagated_clock [all_clocks]
if {[catch {read_sdc $::env(BUDGET_SDC)} message]} {
    puts "readback: FAIL $::env(BUDGET_SDC) does not read: $message"
    exit 1
}
set procedures [concat [info commands at_mean_arrival] [info commands mean_clock_arrival]]
puts "readback: read $::env(BUDGET_SDC) at $corner in $mode, sign-off procedures in the session: [expr {[llength $procedures] ? $procedures : "none"}]"

# Count the lane pins whose check is timed. A pin held by case analysis, or an output that
# drives nothing in the top, has no path to time, so it is counted apart.
set lanes [get_cells -hierarchical -filter "ref_name == $::env(LANE_DESIGN)" *]
puts "readback: [llength $lanes] instances of $::env(LANE_DESIGN): [lmap lane $lanes {get_full_name $lane}]"
set total 0
set timed 0
set held {}
set unloaded {}
set untimed {}
set timed_pins [dict create input {} output {}]
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
        if {[get_property $pin is_clock]} continue
        incr total
        set slack [get_property $pin slack_max]
        set net [get_nets -quiet -of_objects $pin]
        if {$slack ne "" && abs($slack) < 1e20} {
            incr timed
            dict lappend timed_pins [get_property $pin direction] $pin
        } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
            lappend held [get_full_name $pin]
        } elseif {[get_property $pin direction] eq "output"
                  && (![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1)} {
            lappend unloaded [get_full_name $pin]
        } else {
            lappend untimed [get_full_name $pin]
        }
    }
}
puts "readback: $timed of $total lane pins timed against a budget"
dict for {direction pins} $timed_pins {
    if {![llength $pins]} continue
    set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
    puts [format "readback: lane %ss at %s in %s, setup WNS %.1f, hold WNS %.1f" $direction $corner $mode $setup $hold]
}

# Find the budget groups as the budget file names them, and the group of each lane pin
set groups {}
set stream [open $::env(BUDGET_SDC)]
while {[gets $stream line] >= 0} {
    if {[regexp {^set pins \[lane_pins (input|output) \{([^\}]*)\}\]$} $line -> direction patterns]} {
        lappend groups [list "[join $patterns {, }] ($direction)" $direction $patterns]
    }
}
close $stream
set group_of [dict create]
foreach lane $lanes {
    foreach group $groups {
        lassign $group name direction patterns
        foreach pattern $patterns {
            foreach pin [get_pins -quiet -filter "direction == $direction" [get_full_name $lane]/$pattern] {
                dict set group_of [get_full_name $pin] $name
            }
        }
    }
}

# Take the worst setup and hold slack of each group on each lane, and count the pins below 0
set worst [dict create]
dict for {direction pins} $timed_pins {
    foreach pin $pins {
        set name [get_full_name $pin]
        set group [expr {[dict exists $group_of $name] ? [dict get $group_of $name] : "no group ($direction)"}]
        set key [list [get_full_name [get_cells -of_objects $pin]] $group]
        foreach side {setup hold} property {slack_max slack_min} {
            set slack [get_property $pin $property]
            if {$slack eq "" || abs($slack) >= 1e20} continue
            if {![dict exists $worst $key $side]} {
                dict set worst $key $side [list $slack $name 0 0]
            }
            lassign [dict get $worst $key $side] least least_pin below count
            if {$slack < $least} {
                set least $slack
                set least_pin $name
            }
            if {$slack < 0} {
                incr below
            }
            dict set worst $key $side [list $least $least_pin $below [incr count]]
        }
    }
}

# Order the groups as the budget file does
set keys {}
foreach group [concat [lmap group $groups {lindex $group 0}] {{no group (input)} {no group (output)}}] {
    foreach lane $lanes {
        set key [list [get_full_name $lane] $group]
        if {[dict exists $worst $key]} {
            lappend keys $key
        }
    }
}

puts "readback: [llength $held] held by case analysis: [lrange $held 0 7]"
puts "readback: [llength $unloaded] outputs that drive nothing: [lrange $unloaded 0 7]"
report_checks -path_delay max -through [get_pins [get_full_name [lindex $lanes 0]]/job_valid] -format end
report_checks -path_delay max -through [get_pins [get_full_name [lindex $lanes 0]]/pad_valid] -format end

# Write the constraints back and find a late and an early delay on every lane pin.
write_sdc $results/budgets_read.sdc
set delays [dict create]
set stream [open $results/budgets_read.sdc]
while {[gets $stream line] >= 0} {
    if {[regexp {^set_(input|output)_delay .* -(max|min) .*\[get_pins \{([^\}]+)\}\]$} $line -> kind side pin]} {
        dict set delays $pin $side 1
    }
}
close $stream
set missing {}
foreach lane $lanes {
    foreach pin [get_pins -of_objects $lane] {
        if {[get_property $pin is_clock]} continue
        set name [get_full_name $pin]
        if {![dict exists $delays $name max] || ![dict exists $delays $name min]} { lappend missing $name }
    }
}
puts "readback: [expr {$total - [llength $missing]}] of $total lane pins have a late and an early budget"

# Print the worst slacks of each group, next to the FAIL lines
foreach key $keys {
    set figures {}
    foreach side {setup hold} {
        if {[dict exists $worst $key $side]} {
            lassign [dict get $worst $key $side] least least_pin
            lappend figures [format "%s WNS %.1f ps (%s)" $side $least $least_pin]
        } else {
            lappend figures "$side not timed"
        }
    }
    puts "readback: [join $key { }] at $corner in $mode, [join $figures {, }]"
}

# Fail on any miss, after every figure is printed.
set failures {}
if {[llength $procedures]} { lappend failures "the budgets need the sign-off procedures" }
if {[llength $missing]} { lappend failures "[llength $missing] lane pins carry no budget: [lrange $missing 0 7]" }
if {[llength $untimed]} { lappend failures "[llength $untimed] lane pins are not timed: [lrange $untimed 0 7]" }
foreach key $keys {
    foreach side {setup hold} {
        if {![dict exists $worst $key $side]} continue
        lassign [dict get $worst $key $side] least least_pin below count
        if {$below} {
            lappend failures [format "%s %s slack %.1f ps at %s in %s, %d of %d pins of %s below 0" \
                $least_pin $side $least $corner $mode $below $count [join $key { }]]
        }
    }
}
foreach failure $failures { puts "readback: FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "readback: PASS every lane pin carries a budget and meets it at $corner in $mode"
