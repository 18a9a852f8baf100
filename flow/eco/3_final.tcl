# Fill and final views of the patched top

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/top/final.tcl
read_corner_libraries {ss tt ff}
read_db $results/$::env(ECO_LAST).odb
finish_top
