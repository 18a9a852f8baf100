# Top power grid

source flow/common/stage.tcl
read_libraries
read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_urx [expr {double([$die xMax]) / $dbu}]
set die_ury [expr {double([$die yMax]) / $dbu}]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# Each rail has a bump every BUMP_PITCH in x and y, and the other rail's bumps sit half a pitch
# away on the diagonal. Columns and rows are centred on the die.
set bump_pitch $::env(BUMP_PITCH)
set bump_pad $::env(BUMP_PAD)
set half [expr {$bump_pitch / 2.0}]
set columns [expr {int(($die_urx - $bump_pad) / $half) + 1}]
set rows [expr {int(($die_ury - $bump_pad) / $half) + 1}]
set bump_x0 [expr {($die_urx - ($columns - 1) * $half) / 2.0}]
set bump_y0 [expr {($die_ury - ($rows - 1) * $half) / 2.0}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        if {($column + $row) % 2} continue
        set net [expr {$column % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net [expr {$bump_x0 + $column * $half}] [expr {$bump_y0 + $row * $half}]]
    }
}
puts [format "pdn: %d bumps, %d columns from x %.3f, %d rows from y %.3f" \
    [llength $bumps] $columns $bump_x0 $rows $bump_y0]

# Core grid
# Rails and the M5 and M6 straps are those of the lane. M7 straps cross the lanes and SRAMs, and
# the M8 and M9 mesh carries the current from the bumps.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# M9 runs in columns under the bump columns, three straps of one rail under each pad, the outer
# ones 0.8 um inside its edge.
set m9_width 1.6
set m9_step [expr {$bump_pad / 2.0 - 0.8 - $m9_width / 2.0}]
foreach shift [list -$m9_step 0 $m9_step] {
    set offset [expr {fmod($bump_x0 + $shift - $core_llx + $bump_pitch, $bump_pitch)}]
    add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$half - $m9_width}] \
        -pitch $bump_pitch -offset $offset
}

# The default via arrays space V6 and V8 cuts closer than the rules allow, so those two
# connections get a cut pitch of their own.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each lane has its supply pins on M6, and the top's M7 straps land on them.
define_pdn_grid -name lanes -macro -cells ime_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins run east-west on M4 under the core's M5 straps.
define_pdn_grid -name srams -macro -cells {fakeram.*} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Feed points for sign-off, three on each M9 strap under a bump
set sources [open $results/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
    set points {}
    foreach bump $bumps {
        lassign $bump bump_net x y
        if {$bump_net ne $net} continue
        foreach dx [list -$m9_step 0 $m9_step] {
            foreach dy [list -$m9_step 0 $m9_step] {
                set py [expr {min(max($y + $dy, $core_lly + 1.0), $core_ury - 1.0)}]
                lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $dx}] $py]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_pdn
