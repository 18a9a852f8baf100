# Top fill and final views

source flow/common/stage.tcl
source flow/common/corners.tcl
source flow/top/final.tcl
read_corner_libraries {ss tt ff}
read_db $results/9d_skew.odb
finish_top
