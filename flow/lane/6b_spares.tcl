# Lane spare cells

source flow/common/stage.tcl
read_libraries
read_db $results/6_place.odb

# The clusters go in after the last global placement and its repairs, so that they stand where the
# registers end up, and detailed placement then legalises the logic round them.
source flow/common/spares.tcl

save_stage 6b_spares
