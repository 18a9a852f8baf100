# Lane floorplan

source flow/common/stage.tcl
read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Find the key SRAM and sum the standard cells, each flop at the size of its scan twin.
set sram ""
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sram $inst
        continue
    }
    set twin [regsub {^DFFHQN(x[0-9])_} [$master getName] {SDFH\1_}]
    if {$twin ne [$master getName]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$sram eq ""} {
    error "floorplan: no macro found for the key SRAM"
}
set sram_master [$sram getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_area [expr {$sram_width * $sram_height}]

# Size the core for the utilisation target; the rows are fixed by the SRAM height.
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
if {$::env(CORE_WIDTH) ne ""} {
    set core_width $::env(CORE_WIDTH)
} else {
    set core_width [expr {($cell_area * (1.0 + $::env(CELL_GROWTH)) + $sram_area) / $::env(CORE_UTILISATION) / $core_height}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2 (scan sizes), SRAM %.1f um2" $cell_area $sram_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilisation %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area * (1.0 + $::env(CELL_GROWTH)) + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Stand the SRAM against the east edge of the core, unturned, so that its pins (west edge, M4) face
# the logic. Its bottom sits on an M4 track, so that every pin is on one.
set m4_pitch 0.048
set sram_x [expr {$margin + $core_width - $sram_width}]
set sram_y [expr {$margin + ($core_height - $sram_height) / 2.0}]
set sram_y [expr {round($sram_y / $m4_pitch) * $m4_pitch}]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus FIRM
puts [format "floorplan: %s at %.3f %.3f" [$sram getName] $sram_x $sram_y]

# Cut the rows around the SRAM, which keeps cells out of its halo, and place taps.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo \
    -halo_width_y $halo

# Signal pins on the south edge, west to east in the order of the top's lane-port registers,
# alternately on M5 and M3 so that each layer keeps free tracks between pins.
source flow/lane/pin_order.tcl
set pins [lane_pin_order $block]
set layer_pitch $::env(PIN_PITCH)
set span [expr {[llength $pins] * $layer_pitch / 2.0}]
set logic_east [expr {$sram_x - $halo}]
set start [expr {$margin + ($logic_east - $margin - $span) / 2.0}]
if {$start < $margin} {
    error "floorplan: [llength $pins] pins need [format %.1f $span] um of the south edge"
}

# Return the track of the layer nearest to x, in um.
proc nearest_track {block layer x} {
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set best ""
    foreach track [$grid getGridX] {
        if {$best eq "" || abs($track - $x * $dbu) < abs($best - $x * $dbu)} {
            set best $track
        }
    }
    return [expr {double($best) / $dbu}]
}

set start [nearest_track $block M5 $start]
set index 0
foreach pin $pins {
    set x [expr {$start + ($index / 2) * $layer_pitch}]
    if {$index % 2 == 0} {
        place_pin -pin_name $pin -layer M5 -location [list [nearest_track $block M5 $x] 0.12] -pin_size {0.024 0.24}
    } else {
        set x [nearest_track $block M3 [expr {$x + $layer_pitch / 2.0}]]
        place_pin -pin_name $pin -layer M3 -location [list $x 0.12] -pin_size {0.018 0.24}
    }
    incr index
}
puts [format "floorplan: %d pins from x %.3f to %.3f um" [llength $pins] $start [expr {$start + $span}]]

save_stage 1_floorplan
