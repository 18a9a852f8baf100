# Top clock tree cells

set stage $::env(CLOCK_STAGE)
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Return the group of a cell that a clock net reaches, by its name first, since the flow names the
# buffers of the SRAM and lane clock pins itself.
proc clock_group {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return [expr {[string match fakeram* $master] ? "sram" : "lane"}]
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
        return register
    }
    if {[string match clkbuf_sram* $name]} {
        return sram_buffer
    }
    if {[string match clkbuf_lane* $name]} {
        return lane_buffer
    }
    if {[string match ICG* $master]} {
        return clock_gate
    }
    if {[string match BUF* $master]} {
        return tree_buffer
    }
    if {[string match INV* $master]} {
        return tree_inverter
    }
    return other
}

# Walk the clock network from the port through every cell that is not a sink.
set sinks {register sram lane}
set counts [dict create]
set nets 0
set visited [dict create]
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    incr nets
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set group [clock_group $inst]
        dict incr counts "$group [[$inst getMaster] getName]"
        if {$group in $sinks} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Write the count of each group and master, and a line for each group.
set csv [open $::env(CLOCK_CELLS) w]
puts $csv "stage,group,master,count"
set groups [dict create]
foreach key [lsort [dict keys $counts]] {
    lassign $key group master
    puts $csv "$stage,$group,$master,[dict get $counts $key]"
    dict lappend groups $group "$master [dict get $counts $key]"
}
puts $csv "$stage,net,,$nets"
close $csv
foreach group {tree_buffer tree_inverter clock_gate sram_buffer lane_buffer other register sram lane} {
    set total 0
    set masters {}
    if {[dict exists $groups $group]} {
        foreach entry [dict get $groups $group] {
            incr total [lindex $entry 1]
            lappend masters [join $entry " "]
        }
    }
    puts [format "clock: %s %s %d%s" $stage $group $total [expr {$total ? " ([join $masters {, }])" : ""}]]
}
puts "clock: $stage $nets clock nets"
puts "clock: wrote $::env(CLOCK_CELLS)"
