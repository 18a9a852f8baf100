# Lane placement and repair

source flow/common/stage.tcl
read_libraries
read_db $results/5_scan_stitch.odb
read_constraints

# Place again with the chains in, from where the cells stand.
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# Buffer the ports, then repair slew, load and fan-out, and setup at the slow corner.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

report_worst_slack -max
report_tns

save_stage 6_place
save_netlists 6_place
