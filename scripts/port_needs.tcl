# Lane port needs

source flow/common/stage.tcl
source flow/common/corners.tcl
source scripts/flat_procs.tcl

# Time the routed lane alone at one corner, with its own constraints and parasitics.
set corner $::env(CORNER)
set mode $::env(MODE)
read_corner_libraries [list $corner]
read_db $::env(LANE_DB)
read_spef $::env(LANE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set period [get_property [get_clocks clk] period]
set mean [mean_clock_arrival clk]
puts [format "needs: %s %s mean clock arrival at the registers %.1f ps, period %.1f ps" $mode $corner $mean $period]

# Measure, for each port, the share of the period that the lane itself takes, late and early.
# An input needs the time from its latest allowed arrival to the end of the period, and the time
# after the mean until which its registers want it held. An output needs the time from the mean
# until it settles, and changes first that long after the mean.
set out [open $::env(NEEDS_OUT) w]
puts $out "mode,corner,port,direction,lane_need_ps,lane_hold_ps"
set counted 0
set untimed {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
    if {$name eq "clk" || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    if {$direction eq "input"} {
        lassign [clock_times report_required $port] early late
        if {$early eq ""} {
            lappend untimed $name
            continue
        }
        set need [expr {$period - ($late - $mean)}]
        set hold [expr {$early - $mean}]
    } else {
        lassign [clock_times report_arrival $port] early late
        if {$early eq ""} {
            lappend untimed $name
            continue
        }
        set need [expr {$late - $mean}]
        set hold [expr {$early - $mean}]
    }
    puts $out [format "%s,%s,%s,%s,%.1f,%.1f" $mode $corner $name $direction $need $hold]
    incr counted
}
close $out
puts "needs: $counted ports measured, [llength $untimed] without a timed path: [lrange $untimed 0 7]"
puts "needs: wrote $::env(NEEDS_OUT)"
