# Shared steps of the layout stages

set results $::env(RESULTS)
file mkdir $results/reports
set_thread_count $::env(THREADS)

proc read_libraries {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    set_dont_use $::env(DONT_USE)
}

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_libraries
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)

    # Free scan_en, so that the shift paths get hold repair and scan_en gets its buffer tree.
    unset_case_analysis [get_ports scan_en]

    # Leave out the setup of scan_en. The layout times only the functional clock, and sign-off's
    # shift mode times the setup of scan_en at the shift clock.
    set_false_path -setup -from [get_ports scan_en]

    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Connect the supply pins of every cell that the stage added, by the rules that the power grid
# stage stored, before the stage is saved. Stages before those rules have none to apply.
proc save_stage {name} {
    global results
    if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
        global_connect
    }
    write_db $results/$name.odb
    write_def $results/$name.def
    puts "stage: wrote $results/$name.odb and .def"
}

# Write the netlist, and a copy without the scan outputs for the equivalence check, which compares the
# functional mode only. Call it last: the copy takes the scan_out ports off the design in memory.
proc save_netlists {name} {
    global results
    write_verilog -remove_cells {TAPCELL*} $results/$name.v
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog -remove_cells {TAPCELL*} $results/$name.func.v
    puts "stage: wrote $results/$name.v and .func.v"
}
