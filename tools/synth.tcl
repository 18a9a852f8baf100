# Synthesis script

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports
puts "synth: $top into $netlist"

set_thread_count [setting SYNTH_THREADS 4]

# libraries, macros last
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
# Bar every cell that SYNTH_ONLY leaves out, where it is given, so that a netlist is built from a
# chosen set of cells alone (the spare cells of a metal-only change).
set barred [setting SYNTH_DONT_USE]
set only [setting SYNTH_ONLY]
if {$only ne ""} {
    foreach cell [get_lib_cells *] {
        set name [get_property $cell name]
        set kept 0
        foreach pattern $only {
            if {[string match $pattern $name]} {
                set kept 1
                break
            }
        }
        if {!$kept} {
            lappend barred $name
        }
    }
    puts "synth: only [llength $only] cell patterns allowed, [llength $barred] cells barred"
}
set_dont_use $barred

# sources
set list [open [setting SYNTH_FILE_LIST]]
set sources {}
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list
set options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES] {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

# Keep every register of the RTL under its own name and polarity, because sign-off pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Keep the clock gates of the RTL, also one that is always open.
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

set stages [setting SYNTH_STAGES]
if {$stages ne ""} {
    synthesize -stages $stages
} else {
    synthesize
}

# results
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_paths.txt
report_wns > $reports/synth_wns.txt
report_tns > $reports/synth_tns.txt
write_netlist -flat $netlist
puts "synth: done"
