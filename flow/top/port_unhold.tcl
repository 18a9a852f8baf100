# Hold buffers on the lane-port paths, made again on the final global routes

# Each repair round adds hold buffers on the paths between the lane pins and the registers at them,
# on the wires of its own round. Those of an early round outlive their need once the routes settle,
# and on these paths every buffer costs the setup budget of the port nearly twice what it gives the
# hold at FF. This file takes every hold buffer off those paths, and the hold repair that follows
# puts back only what the final routes need.
source flow/top/port_paths.tcl

set unhold_block [ord::get_db_block]
set unhold_names {}
foreach lane_inst [$unhold_block getInsts] {
    if {[[$lane_inst getMaster] getName] ne $::env(LANE_MASTER)} continue
    foreach iterm [$lane_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match "scan_*" $pin] || $pin eq "clk"} continue
        if {[$iterm isInputSignal]} {
            set cells [lrange [pull_driver $net] 1 end]
        } else {
            set loads [pull_loads $net]
            if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} continue
            set cells [pull_repeaters_to $net [lindex $loads 0]]
            if {$cells eq "none"} continue
        }
        foreach cell $cells {
            if {[string match "hold*" [$cell getName]] && [string match {[BH][UB]*} [[$cell getMaster] getName]]} {
                lappend unhold_names [$cell getName]
            }
        }
    }
}
puts "unhold: [llength $unhold_names] hold buffers on the lane-port paths taken off"
if {[llength $unhold_names]} {
    remove_buffers {*}$unhold_names
}
