# Corners of the timing session

# Read the Liberty of each corner named (ss, tt, ff) from its own list (SS_LIB_FILES and so on).
# Macros are in every list, since the key SRAM has one view for all corners.
proc read_corner_libraries {corners} {
    set ::corners $corners
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::env(DONT_USE)
}

# Repair hold with the margin of the stage, or the one given. Where HOLD_CELLS names delay cells, hold repair adds
# those alone, since one of them gives the delay of a chain of small buffers, and the other
# repairs never see them.
proc repair_hold {{margin ""}} {
    if {$margin eq ""} {
        set margin $::env(HOLD_MARGIN)
    }
    set cells [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : ""}]
    if {$cells ne ""} {
        unset_dont_use $cells
        set_dont_use BUF*
    }
    repair_timing -hold -hold_margin $margin
    if {$cells ne ""} {
        unset_dont_use BUF*
        set_dont_use $::env(DONT_USE)
        set_dont_use $cells
    }
}

# Read the constraints once the tree stands, so that the port budgets count from the mean clock
# arrival at the registers.
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]

    # Give the inputs their own hold margin, by moving their earliest arrival past the hold budget
    # that the constraints give. The register that the budgets count from is picked again on the
    # routed wires, and input hold moved by up to 8 ps from global routing to sign-off. The scan
    # inputs get less, because their functional window is narrow.
    set reference [at_mean_arrival clk]
    set source [open $::env(SDC_FILE)]
    set text [read $source]
    close $source
    foreach {line budget patterns} [regexp -all -inline -line {^set_input_delay \{\*\}\$outside -min (\S+) \[get_ports \{([^\}]*)\}\]$} $text] {
        foreach pattern $patterns {
            if {$pattern eq "scan_en"} continue
            set margin [expr {[string match scan_in* $pattern] ? $::env(SCAN_HOLD_MARGIN) : $::env(INPUT_HOLD_MARGIN)}]
            set_input_delay {*}$reference -min [expr {$budget + $::env(HOLD_MARGIN) - $margin}] [get_ports $pattern]
        }
    }
}

# Print setup and hold at each corner, and write the worst paths.
proc report_corners {stage} {
    global results
    foreach name $::corners {
        puts [format "timing: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $stage $name \
            [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
        report_checks -corner $name -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
            > $results/reports/${stage}_${name}_setup.txt
        report_checks -corner $name -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
            > $results/reports/${stage}_${name}_hold.txt
    }
    report_tns -max
    report_tns -min
}

# Print the mean clock arrival at the registers of each corner, and the skew.
proc report_clock_tree {stage} {
    global results
    set report [open $results/reports/${stage}_clock.txt w]
    foreach name $::corners {
        set line [format "clock: %s %s mean arrival at the registers %.1f ps" $stage $name [mean_clock_arrival clk $name]]
        puts $line
        puts $report $line
    }
    close $report
    report_clock_latency >> $results/reports/${stage}_clock.txt
    report_clock_skew >> $results/reports/${stage}_clock.txt
    report_clock_skew
}
