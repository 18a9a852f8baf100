# Top scan flop swap

source flow/common/stage.tcl
read_libraries
read_db $results/2_pdn.odb

source flow/common/scan_swap.tcl
global_connect

save_stage 3_scan_swap
