# Top spare cells

source flow/common/stage.tcl
read_libraries
read_db $results/6_place.odb

# The clusters go in after the last global placement, which pulls the port registers under the
# lanes, so that they stand where the registers end up; the logic is legalised round them.
source flow/common/spares.tcl
detailed_placement
check_placement -verbose

save_stage 6b_spares
save_netlists 6b_spares
