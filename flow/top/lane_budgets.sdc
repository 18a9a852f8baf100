# Lane-port budgets for the top layout

# The layout alone reads this file, after the mode's constraints. Sign-off times the lane ports
# against the lane's own views, whose short internal paths leave the top nearly the whole period,
# so here each lane pin carries the share of the period that the lane's budgets give the top.
# Every delay counts from the mean clock arrival at the registers, as the lane's budgets do.
set period [get_property [get_clocks clk] period]
set reference [at_mean_arrival clk]

# Measure how far the reference register's clock lies from the mean in each corner. As a launch
# (the lane outputs) setup takes its late arrival and hold its early one; as a capture (the lane
# inputs) setup takes the early and hold the late one. The derates spread them by about 5% of the
# latency, and each delay below takes that spread off again.
# Setup is judged at SS, where the spread is widest, and hold at FF, where it is narrowest, so the
# maximum delays take the widest spread of the corners loaded and the minimum delays the narrowest.
set late_shift 0.0
set early_shift 0.0
set late_shift_hold ""
set early_shift_hold ""
if {[llength $reference] > 2} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set mean [mean_clock_arrival clk $corner]
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 [lindex $reference end]]
        if {[regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set late_shift [expr {max($late_shift, $late - $mean)}]
            set early_shift [expr {max($early_shift, $mean - $early)}]
            set late_shift_hold [expr {$late_shift_hold eq "" ? $late - $mean : min($late_shift_hold, $late - $mean)}]
            set early_shift_hold [expr {$early_shift_hold eq "" ? $mean - $early : min($early_shift_hold, $mean - $early)}]
        }
    }
}
if {$late_shift_hold eq ""} {
    set late_shift_hold 0.0
    set early_shift_hold 0.0
}
puts [format "lane budgets: reference clock %.1f ps late, %.1f ps early of the mean (hold: %.1f and %.1f ps)" \
    $late_shift $early_shift $late_shift_hold $early_shift_hold]

# A stage may leave the ports' hold to a later one with better wires (LANE_PORT_HOLD = 0): the
# minimum delays then lie half a period away.
set port_hold [expr {![info exists ::env(LANE_PORT_HOLD)] || $::env(LANE_PORT_HOLD)}]
# The outputs' hold is the side of their window that the flat check found short, by up to 8 ps on
# the global routes, so their minimum asks for OUTPUT_HOLD_EXTRA ps more than the mean.
set output_hold_extra [expr {[info exists ::env(OUTPUT_HOLD_EXTRA)] ? $::env(OUTPUT_HOLD_EXTRA) : 0}]

# Add the clock's setup and hold uncertainty (27 and 8 ps) back to the input budgets. An input's
# budget ends at the lane pin, and the lane charges both on its own side.
set lane_uncertainty 27
set lane_hold_uncertainty 8

# Each group has its setup budget, the share of the period that the top may use, and its hold
# budget. The top must keep an input until the hold budget after the mean, and the lane keeps an
# output unchanged until the hold budget after the mean.
# begin of the port budgets, written by scripts/port_budgets.py from runs/port_needs.csv
set lane_budgets {
    {{u_lane*/job_* u_lane*/hash_* u_lane*/cfg_*} input 450 0}
    {{u_lane*/rst_n} input 520 0}
    {{u_lane*/pad_* u_lane*/part_*} output 400 0}
}
# end of the port budgets

foreach entry $lane_budgets {
    lassign $entry patterns direction setup hold
    set pins [get_pins $patterns]
    if {$direction eq "input"} {
        set_output_delay {*}$reference -max [expr {$period - $setup - $lane_uncertainty - $early_shift}] $pins
        set_output_delay {*}$reference -min [expr {$port_hold ? $late_shift_hold + $lane_hold_uncertainty - $hold : $period / 2}] $pins
    } else {
        set_input_delay {*}$reference -max [expr {$period - $setup - $late_shift}] $pins
        set_input_delay {*}$reference -min [expr {$port_hold ? $early_shift_hold + $hold - $output_hold_extra : $period / 2}] $pins
    }
}
