# Lane-port registers moved to their pins

# A register that drives nothing but one lane input pin, or that nothing but one lane output pin
# loads, has no other reason to stand anywhere but at that pin. The placer leaves such a register
# between its two nets, so this file moves it in front of its pin, in the rows just under the lane,
# and leaves every other cell where it stands. Nothing is fenced: legalisation then finds the
# registers their sites, pushing their neighbours aside only as far as it must.
#
# Sourced after global placement, before the chains are stitched, and again after the incremental
# placement that follows stitching, which would otherwise pull the registers back.
source flow/top/port_paths.tcl

set pull_block [ord::get_db_block]
set pull_dbu [$pull_block getDbUnitsPerMicron]

set pull_depth [expr {$::env(PORT_PULL_DEPTH) * $pull_dbu}]
set pull_rows $::env(PORT_PULL_ROWS)
set pull_total 0
set row_height [[lindex [$pull_block getRows] 0] getSite]
set row_height [$row_height getHeight]
set core [$pull_block getCoreArea]

foreach lane_inst [$pull_block getInsts] {
    if {[[$lane_inst getMaster] getName] ne $::env(LANE_MASTER)} continue
    set lane [$lane_inst getName]
    set box [$lane_inst getBBox]
    lassign [port_registers $lane_inst $::env(PORT_PULL_ALL_INPUTS) $::env(PORT_PULL_OUTPUTS)] targets kept_inputs kept_outputs
    # West to east, each register over its pin, stacked in the rows under the lane's halo
    set index 0
    set top_y [expr {[$box yMin] - $pull_depth}]
    set moved_repeaters 0
    foreach target [lsort -integer -index 1 $targets] {
        lassign $target cells pin_x
        set y [expr {$top_y - (1 + $index % $pull_rows) * $row_height}]
        foreach cell $cells {
            set master [$cell getMaster]
            set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $pin_x - [$master getWidth] / 2))}]
            $cell setLocation [expr {round($x)}] [expr {round($y)}]
            $cell setPlacementStatus PLACED
        }
        incr moved_repeaters [expr {[llength $cells] - 1}]
        incr index
    }
    incr pull_total $index
    puts [format "pull: %s %d registers and %d repeaters between them and the pins moved to the pins, %d input and %d output pins kept (other loads or no register)" \
        $lane $index $moved_repeaters $kept_inputs $kept_outputs]
}
if {$pull_total == 0} {
    error "pull: no lane-port register found to move"
}
