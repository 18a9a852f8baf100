# Lane spare cells

source flow/common/stage.tcl
read_libraries
read_db $results/4_gplace.odb

source flow/common/spares.tcl

save_stage 4b_spares
