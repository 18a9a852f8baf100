# Final steps of a routed top

proc finish_top {} {
    global results

    # Fill the rows and join the fillers to the supplies.
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # Write the database and the DEF before extraction, which drops the router's patches.
    save_stage 10_final
    write_verilog -remove_cells {TAPCELL* FILLER*} $results/$::env(DESIGN).v
    puts "final: wrote $results/$::env(DESIGN).v"

    # Extract the routed wires and time all three corners on them. The platform's rules hold one
    # model, so every corner gets the same extraction under its own name.
    # Read the constraints as after the tree, so that the port budgets count from the mean clock
    # arrival at the registers.
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner {ss tt ff} {
        write_spef $results/$::env(DESIGN)_$corner.spef
        read_spef -corner $corner $results/$::env(DESIGN)_$corner.spef
        puts "final: wrote $results/$::env(DESIGN)_$corner.spef"
    }
    report_clock_tree 10_final
    report_corners 10_final
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/10_final_electrical.txt
    report_design_area
}
