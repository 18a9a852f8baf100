# Lane detailed placement

source flow/common/stage.tcl
read_libraries
read_db $results/6b_spares.odb
read_constraints

detailed_placement
optimize_mirroring
check_placement -verbose

# report
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $results/reports/7_dplace_paths.txt
report_worst_slack -max
report_tns
report_design_area

save_stage 7_dplace
save_netlists 7_dplace
