# Top floorplan

source flow/common/stage.tcl
read_views
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Return the instances of a master whose names match the patterns, pattern by pattern.
proc instances_of {master_name {patterns *}} {
    set found {}
    foreach pattern $patterns {
        set matches {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
                lappend matches $inst
            }
        }
        lappend found {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $matches]
    }
    return $found
}

proc size_of {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc place_block {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Blocks go on a 0.432 um grid in x (sites, M3 and M5 tracks) and a 2.16 um grid in y (rows and
# M4 tracks), so that the pins of SRAMs and lanes land on the top's tracks.
set grid_x 0.432
set grid_y 2.16
set margin $::env(CORE_MARGIN)

# Measure the areas, each flop at the size of its scan twin. Taps, port buffers and repair come
# on top as shares of the cell area.
set lanes [instances_of ime_lane]
if {[llength $lanes] != 4} {
    error "floorplan: [llength $lanes] lane instances found, 4 expected"
}
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "ime_lane"} continue
    set twin [regsub {^DFFHQN(x[0-9])_} [$master getName] {SDFH\1_}]
    if {$twin ne [$master getName]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set lane_area [expr {4 * $::env(LANE_AREA)}]
set cell_share [expr {1.0 + $::env(TAP_SHARE) + $::env(REPAIR_SHARE)}]
set flat_area [expr {$cell_area * $cell_share + $sram_area + $lane_area}]
set core_area [expr {$flat_area / $::env(CORE_UTILISATION)}]

# Size the core twice as wide as tall, or as wide as the lane row needs
lassign [size_of ime_lane] lane_width lane_height
lassign [size_of fakeram_256x128] seed_data_width seed_data_height
lassign [size_of fakeram7_256x34] tags_width tags_height
lassign [size_of fakeram7_256x256] node_width node_height
set channel [expr {[snap_up [expr {$lane_width + $::env(CHANNEL_LEAST)}] $grid_x] - $lane_width}]
if {$channel > 12.0} {
    error "floorplan: a channel of [format %.3f $channel] um is over 12 um"
}
set row_width [expr {4 * $channel + 4 * $lane_width + $seed_data_width + $::env(SEED_COLUMN) + $tags_width}]
set core_width [snap_up [expr {max(sqrt(2.0 * $core_area), $row_width + 2 * $grid_x)}] $grid_x]
set core_height [snap_up [expr {$core_area / $core_width}] $grid_y]
# From RTL freeze on the outline stands still, and later RTL changes show up as utilisation.
if {$::env(CORE_SIZE) ne ""} {
    lassign $::env(CORE_SIZE) frozen_width frozen_height
    puts [format "floorplan: core frozen at %.3f x %.3f um, %.3f x %.3f um by the areas" \
        $frozen_width $frozen_height $core_width $core_height]
    if {$frozen_width < $row_width + 2 * $grid_x} {
        error "floorplan: the frozen core is narrower than the lane row"
    }
    set core_width $frozen_width
    set core_height $frozen_height
}

set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
set die_urx [expr {$core_urx + $margin}]
set die_ury [expr {$core_ury + $margin}]

puts [format "floorplan: top cells %.0f um2 (scan sizes), %.0f um2 with taps and repair, top SRAMs %.0f um2, lanes %.0f um2" \
    $cell_area [expr {$cell_area * $cell_share}] $sram_area $lane_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilisation %.1f%% flat" \
    $core_width $core_height $die_urx $die_ury [expr {100.0 * $flat_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Lane row
# The lanes stand west to east in name order along the north edge, lane0 against the west edge of
# the core, with equal channels between them and one more before the seed cache.
set lane_y [expr {$core_lly + [snap_down [expr {$core_height - $lane_height}] $grid_y]}]
set lane_x $core_llx
set lane_boxes {}
foreach lane $lanes {
    place_block $lane $lane_x $lane_y R0
    lappend lane_boxes [list $lane_x [expr {$lane_x + $lane_width}]]
    set lane_x [expr {$lane_x + $lane_width + $channel}]
}
set lane_row_end [expr {$lane_x - $channel}]

# Channels carry no cells, and the strip above the lanes is too thin for a tap.
set channel_x ""
foreach box $lane_boxes {
    lassign $box west east
    if {$channel_x ne ""} {
        create_blockage -region [list $channel_x $lane_y $west $core_ury]
    }
    create_blockage -region [list $west [expr {$lane_y + $lane_height}] $east $core_ury]
    set channel_x $east
}

# Seed cache
# Data and tags face each other across a column of lookup logic beside lane3. The tag SRAM stands
# just above the node cache (SEED_TAGS_ALIGN node), level with the data SRAM (data) or at the top
# edge (top). The lower it stands, the shorter the path from its hit into the band.
set seed_data [instances_of fakeram_256x128]
set seed_tags [instances_of fakeram7_256x34 $::env(SEED_TAGS)]
set node_tags [instances_of fakeram7_256x34 $::env(NODE_TAGS)]
set node_data [instances_of fakeram7_256x256 $::env(NODE_DATA)]
set pad_srams [instances_of fakeram7_64x256 $::env(PAD_PAIRS)]
set held_srams [instances_of fakeram7_64x256 $::env(HELD_PAIRS)]
set mac_sram [instances_of fakeram7_128x64]
foreach {role count} {seed_data 1 seed_tags 1 node_tags 1 node_data 2 pad_srams 2 held_srams 2 mac_sram 1} {
    if {[llength [set $role]] != $count} {
        error "floorplan: [llength [set $role]] SRAMs found for $role, $count expected"
    }
}

set seed_data_x [snap_up [expr {$lane_row_end + $channel}] $grid_x]
set seed_data_y [snap_down [expr {$core_ury - $seed_data_height}] $grid_y]
place_block $seed_data $seed_data_x $seed_data_y MY
create_blockage -region [list $lane_row_end $seed_data_y $seed_data_x $core_ury]
set seed_tags_x [snap_up [expr {$seed_data_x + $seed_data_width + $::env(SEED_COLUMN)}] $grid_x]
if {$::env(SEED_TAGS_ALIGN) eq "data"} {
    set seed_tags_y $seed_data_y
} elseif {$::env(SEED_TAGS_ALIGN) eq "node"} {
    set seed_tags_y [snap_up [expr {$core_lly + $node_height + 2 * $::env(MACRO_HALO)}] $grid_y]
} else {
    set seed_tags_y [snap_down [expr {$core_ury - $tags_height}] $grid_y]
}
if {$seed_tags_x + $tags_width > $core_urx} {
    error "floorplan: the seed tags SRAM does not fit east of a [format %.3f $::env(SEED_COLUMN)] um column"
}
place_block $seed_tags $seed_tags_x $seed_tags_y R0
puts [format "floorplan: seed column %.3f um wide" [expr {$seed_tags_x - $seed_data_x - $seed_data_width}]]

# Node cache
# The two data SRAMs stand in the south-east corner with a column of walker logic between them.
# The east one faces the column. The west one faces west when NODE_WEST_ORIENT is R0, towards the
# walker's staging registers that read it, so that only the east half's wires cross the column's
# mouth and the cut west of the node cache; with MY it faces the column too. The tag SRAM stands
# west of them, NODE_TAGS_GAP away, and faces west, towards the rest of the walker.
set node_east_x [snap_down [expr {$core_urx - $node_width}] $grid_x]
set node_west_x [snap_down [expr {$node_east_x - $::env(NODE_COLUMN) - $node_width}] $grid_x]
place_block [lindex $node_data 0] $node_west_x $core_lly $::env(NODE_WEST_ORIENT)
place_block [lindex $node_data 1] $node_east_x $core_lly R0
if {$core_lly + $node_height + $::env(MACRO_HALO) > $lane_y} {
    error "floorplan: the node cache reaches into the lane row"
}

# North-east corner
# East of the seed column and above the node cache, the band is reached only through the gap
# between the node cache and lane3. Logic of the band that the placer parks there, the dispatch
# above all, sends its buses through that gap, so the area is blocked. Its rows are cut before
# the taps go in, because a row that only reaches into a blockage keeps its taps under it.
if {$::env(SEED_EAST_BLOCKED)} {
    set east_x [expr {$seed_tags_x - $::env(MACRO_HALO)}]
    set east_y [expr {$core_lly + $node_height}]
    create_blockage -region [list $east_x $east_y $core_urx $core_ury]
    set east_x [expr {round($east_x * $dbu)}]
    set east_y [expr {round($east_y * $dbu)}]
    set trimmed 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $east_y || [$box xMax] <= $east_x} continue
        lassign [$row getOrigin] origin_x origin_y
        set sites [expr {($east_x - $origin_x) / [$row getSpacing]}]
        if {$sites > 0} {
            odb::dbRow_create $block [$row getName]_west [$row getSite] $origin_x $origin_y \
                [$row getOrient] [$row getDirection] $sites [$row getSpacing]
        }
        odb::dbRow_destroy $row
        incr trimmed
    }
    puts [format "floorplan: rows east of x %.3f and above y %.3f um blocked, %d rows cut" \
        [microns $east_x] [microns $east_y] $trimmed]
}

# Short SRAMs under the lanes
# Each pad-buffer SRAM faces the held-line SRAM of the same line half across the XOR logic of
# that half. The row is centred in the band under the lanes, leaving cells and every layer free
# above and below it for east-west wires.
lassign [size_of fakeram7_64x256] pair_sram_width band_sram_height
set band_y [expr {$core_lly + [snap_down [expr {($lane_y - $core_lly - $band_sram_height) / 2.0}] $grid_y]}]
set node_tags_x [snap_down [expr {$node_west_x - $::env(NODE_TAGS_GAP) - $tags_width}] $grid_x]
place_block $node_tags $node_tags_x $band_y R0

set pair_width [expr {2 * $pair_sram_width + $::env(PAIR_COLUMN)}]
lassign [size_of fakeram7_128x64] mac_width mac_height
set gap [expr {($node_tags_x - $core_llx - 2 * $pair_width - $mac_width) / 4.0}]
set x [expr {$core_llx + $gap}]
foreach pad $pad_srams held $held_srams {
    place_block $pad [snap_down $x $grid_x] $band_y MY
    place_block $held [snap_down [expr {$x + $pair_sram_width + $::env(PAIR_COLUMN)}] $grid_x] $band_y R0
    set x [expr {$x + $pair_width + $gap}]
}
place_block $mac_sram [snap_down $x $grid_x] $band_y R0

# Pins
# The south edge takes the generated order from west to east, spread evenly over the stretch
# west of the node cache, on M5. The west pins stand at mid-edge but below the lane row, on M4,
# and irq_error leaves north on M5 through the middle channel.
set order {south {} west {} north {}}
set pin_file [open $::env(PIN_ORDER)]
while {[gets $pin_file line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line edge group pin
    dict lappend order $edge $pin
}
close $pin_file

set m5_offset 0.012
set m4_offset 0.012
set track 0.048

set south [dict get $order south]
set south_from [expr {$core_llx + 1.0}]
set south_to [expr {$node_west_x - $::env(MACRO_HALO)}]
set south_pitch [snap_down [expr {($south_to - $south_from) / [llength $south]}] $track]
set x [expr {$south_from + ($south_to - $south_from - $south_pitch * ([llength $south] - 1)) / 2.0}]
set x [expr {[snap_down $x $track] + $m5_offset}]
set south_start $x
foreach pin $south {
    place_pin -pin_name $pin -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24}
    set x [expr {$x + $south_pitch}]
}
puts [format "floorplan: %d south pins every %.3f um from x %.3f to %.3f" \
    [llength $south] $south_pitch $south_start [expr {$x - $south_pitch}]]

set west [dict get $order west]
set west_pitch $::env(WEST_PIN_PITCH)
set west_span [expr {$west_pitch * ([llength $west] - 1)}]
set west_top [expr {min(($core_lly + $core_ury + $west_span) / 2.0, $lane_y - $::env(MACRO_HALO))}]
set y [expr {[snap_down [expr {$west_top - $west_span}] $track] + $m4_offset}]
set west_start $y
foreach pin $west {
    place_pin -pin_name $pin -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024}
    set y [expr {$y + $west_pitch}]
}
puts [format "floorplan: %d west pins every %.3f um from y %.3f to %.3f" \
    [llength $west] $west_pitch $west_start [expr {$y - $west_pitch}]]

set middle_channel [expr {[lindex $lane_boxes 2 0] - $channel / 2.0}]
set x [expr {[snap_down $middle_channel $track] + $m5_offset}]
foreach pin [dict get $order north] {
    place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_ury - 0.12}]] -pin_size {0.024 0.24}
    puts [format "floorplan: %s at x %.3f on the north edge" $pin $x]
}

# Taps
# Rows are cut around every block by the halo, which keeps cells off SRAM and lane pins.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo \
    -halo_width_y $halo

# Remove the row pieces that lie inside a blockage, with their taps. Tap insertion does not see
# placement blockages, and a fixed tap under one fails the placement check.
set cut_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach blockage [$block getBlockages] {
        set region [$blockage getBBox]
        if {[$box xMin] >= [$region xMin] && [$box xMax] <= [$region xMax] &&
            [$box yMin] >= [$region yMin] && [$box yMax] <= [$region yMax]} {
            lappend cut_rows $row
            break
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL)} continue
    set bounds [$inst getBBox]
    foreach row $cut_rows {
        set box [$row getBBox]
        if {[$bounds xMin] >= [$box xMin] && [$bounds xMax] <= [$box xMax] && [$bounds yMin] == [$box yMin]} {
            odb::dbInst_destroy $inst
            break
        }
    }
}
foreach row $cut_rows {
    odb::dbRow_destroy $row
}
puts "floorplan: [llength $cut_rows] row pieces removed from the channels"

save_stage 1_floorplan
