# Lane scan stitch

source flow/common/stage.tcl
read_libraries
read_db $results/4_gplace.odb

source flow/common/scan_stitch.tcl

save_stage 5_scan_stitch
save_netlists 5_scan_stitch
