# Mean clock arrival of a routed level

set design $::env(DESIGN)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# Load the corner alone, with the routed netlist and its parasitics.
foreach library $::env(LIB_FILES) { read_liberty $library }
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# Read the mode's constraints as sign-off does, once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

puts [format "arrival: %s %s %s mean clock arrival at the registers %.1f ps" $design $corner $mode [mean_clock_arrival clk]]
