# Cells by kind and stage

# kinds in table order, each with how it is recognised
# Names count before masters, because the layout tool names its own cells by the step that made
# them, whatever their master. Any kind that is left out of this list makes the check fail.
set kinds {
    partition       "hardened partition (a block master other than an SRAM)"
    sram            "SRAM macro (``fakeram*``)"
    register        "flop of the netlist (``SDF*``, ``DFF*``, latches), by unit"
    clock_gate      "clock gate of the netlist (``ICG*``)"
    logic           "synthesized logic (``_N_``), ties and buffers of synthesis included"
    tap             "tap and end cap (``TAP_TAPCELL_ROW*``, ``PHY_EDGE_ROW*``)"
    fill            "filler (``FILLER*``)"
    port_buffer     "port buffer of buffer_ports (``input*``, ``output*``)"
    rebuffer        "timing buffer of placement and repair (``rebuffer*``)"
    load_slew       "slew and load buffer of repair_design (``load_slew*``)"
    max_length      "long-wire buffer of repair_design (``max_length*``)"
    remap           "logic rebuilt by setup repair (``remap*``)"
    tie_copy        "tie cell split off for a load (the load's name and a number)"
    hold            "hold buffer (``hold*``)"
    clock_tree      "clock tree buffer (``clkbuf_*``)"
    clock_pin       "clock buffer of an SRAM or lane clock pin (``clkbuf_sram*``, ``clkbuf_lane*``)"
    eco_slew        "buffer of the slew ECO (``eco_slew*``)"
    eco_port        "port buffer of the slew ECO (``eco_port*``)"
    other           "none of the above"
}
set kind_names [dict keys $kinds]

# names that the layout tool and the flow give their cells
set name_rules {
    {^(input|output)[0-9]+$}        port_buffer
    {^rebuffer[0-9]+$}              rebuffer
    {^load_slew[0-9]+$}             load_slew
    {^max_length[0-9]+$}            max_length
    {^remap[0-9]+$}                 remap
    {^hold[0-9]+$}                  hold
    {^clkbuf_(sram|lane)[0-9]+$}    clock_pin
    {^clkbuf_}                      clock_tree
    {^eco_slew[0-9]+$}              eco_slew
    {^eco_port[0-9]+$}              eco_port
}

proc classify {name master type block} {
    if {$block} {
        return [expr {[string match fakeram* $master] ? "sram" : "partition"}]
    }
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $master]} {
        return tap
    }
    if {$type eq "CORE_SPACER" || [string match FILLER* $master]} {
        return fill
    }
    foreach {pattern kind} $::name_rules {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]} {
        return register
    }
    if {[string match ICG* $master]} {
        return clock_gate
    }
    set synthesized [regexp {^_[0-9]+_$} $name]
    if {[string match TIE* $master] && !$synthesized} {
        return tie_copy
    }
    if {$synthesized} {
        return logic
    }
    return other
}

# Return the top-level unit of a register or clock gate, or the design itself.
proc unit_of {name design} {
    set dot [string first . $name]
    return [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : $design}]
}

proc grouped {number} {
    set text [string reverse $number]
    regsub -all {([0-9]{3})(?=[0-9])} $text {\1,} text
    return [string reverse $text]
}

# Return what a buffer's output drives when that is nothing ("none") or one other buffer alone
# ("buffer"), and "" otherwise.
proc buffer_feeds {inst} {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        set loads [lsearch -all -inline -not -exact [lmap load [$net getITerms] {$load getInst}] $inst]
        if {[llength [$net getBTerms]]} {
            return ""
        }
        if {![llength $loads]} {
            return none
        }
        if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
            return buffer
        }
    }
    return ""
}

# Write one instance census of a stage database or a netlist.
proc write_census {} {
    global kind_names
    if {[info exists ::env(CELLS_DB)]} {
        set source $::env(CELLS_DB)
        read_db $source
    } else {
        set source $::env(NETLIST)
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
            read_lef $lef
        }
        read_verilog $source
        link_design $::env(DESIGN)
    }
    set block [ord::get_db_block]
    set design [$block getName]
    set instances [$block getInsts]
    set count [llength $instances]
    puts "cells: $source, design $design, $count instances"

    set census [open $::env(CELLS_CENSUS).new w]
    puts $census [list source $source]
    puts $census [list date [clock format [file mtime $source] -format {%Y-%m-%d %H:%M} -gmt 1]]
    puts $census [list design $design]
    puts $census [list instances $count]
    set counts [dict create]
    set others {}
    foreach inst $instances {
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        set kind [classify $name $master_name [$master getType] [$master isBlock]]
        set unit [expr {$kind in {register clock_gate} ? [unit_of $name $design] : ""}]
        dict incr counts $kind
        if {$kind eq "other" && [llength $others] < 10} {
            lappend others "$name ($master_name)"
        }
        puts $census [list $name $master_name $kind $unit [buffer_feeds $inst]]
    }
    close $census

    # Check that the kinds of the table hold every instance.
    set listed 0
    foreach kind $kind_names {
        if {[dict exists $counts $kind]} {
            set listed [expr {$listed + [dict get $counts $kind]}]
            puts [format "cells: %-12s %8s" $kind [grouped [dict get $counts $kind]]]
        }
    }
    foreach example $others {
        puts "cells: other, for example $example"
    }
    dict for {kind number} $counts {
        if {$kind ni $kind_names} {
            puts "check: FAIL kind $kind ($number instances) is in no table"
        }
    }
    if {$listed != $count} {
        file delete $::env(CELLS_CENSUS).new
        error "check: FAIL $count instances in $source, but the kinds hold $listed"
    }
    file rename -force $::env(CELLS_CENSUS).new $::env(CELLS_CENSUS)
    puts "check: $source, [grouped $count] instances, all in the kinds listed"
}

# Read a census into a dict of name to {master kind unit}, with its header.
proc read_census {file} {
    set header [dict create]
    set cells [dict create]
    set lines 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[dict size $header] < 4} {
            dict set header {*}$line
            continue
        }
        lassign $line name master kind unit feeds
        dict set cells $name [list $master $kind $unit $feeds]
        incr lines
    }
    close $channel
    set count [dict get $header instances]
    if {$lines != $count || [dict size $cells] != $count} {
        error "check: FAIL $file holds $lines lines and [dict size $cells] names for $count instances"
    }
    return [list $header $cells]
}

proc count_kinds {cells} {
    set counts [dict create]
    dict for {name entry} $cells {
        dict incr counts [lindex $entry 1]
    }
    return $counts
}

proc count_of {counts kind} {
    return [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
}

# Return how a master change reads: scan swap, threshold (the flavour alone) or resize.
proc change_of {old new} {
    if {[string match DFFHQN* $old] && [string match SDFH* $new]} {
        return scan
    }
    if {[regexp {^(.*)_ASAP7_75t_[A-Z]+$} $old -> old_base] && [regexp {^(.*)_ASAP7_75t_[A-Z]+$} $new -> new_base]
        && $old_base eq $new_base} {
        return threshold
    }
    return resized
}

# Return the lines of a reStructuredText simple table.
proc simple_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return $lines
}

proc heading {text mark} {
    return [list $text [string repeat $mark [string length $text]] ""]
}

# Compare the censuses of one design stage by stage and return its figures.
proc design_sections {files} {
    global kind_names
    set stages {}
    set counts_by_stage [dict create]
    set changes {}
    set others {}
    set sources {}
    set added_in [dict create]
    set origin [dict create]
    set previous ""
    foreach file $files {
        set stage [file rootname [file tail $file]]
        lappend stages $stage
        lassign [read_census $file] header cells
        set design [dict get $header design]
        set count [dict get $header instances]
        set counts [count_kinds $cells]
        dict set counts_by_stage $stage $counts
        lappend sources [list $stage [dict get $header source] [dict get $header date] [grouped $count]]

        set listed 0
        foreach kind $kind_names {
            incr listed [count_of $counts $kind]
        }
        if {$listed != $count} {
            error "check: FAIL $stage of $design has $count instances, but the kinds hold $listed"
        }

        # Collect what the stage added, removed and changed by kind, registers added or removed by unit.
        set delta [dict create]
        set gained [dict create]
        set lost [dict create]
        set moved_in [dict create]
        set moved_out [dict create]
        dict for {name entry} $cells {
            lassign $entry master kind unit
            if {$previous eq "" || ![dict exists $previous $name]} {
                set key [expr {$kind eq "register" ? "register $unit" : $kind}]
                dict incr delta [list $key added]
                dict incr gained $kind
                dict set added_in $kind $stage 1
                dict set origin $name $stage
                continue
            }
            lassign [dict get $previous $name] old_master old_kind
            if {$old_kind ne $kind} {
                dict incr moved_in $kind
                dict incr moved_out $old_kind
                dict incr delta [list $kind moved]
            }
            if {$old_master ne $master} {
                dict incr delta [list $kind [change_of $old_master $master]]
            }
        }
        if {$previous ne ""} {
            dict for {name entry} $previous {
                if {![dict exists $cells $name]} {
                    lassign $entry master kind unit
                    set key [expr {$kind eq "register" ? "register $unit" : $kind}]
                    dict incr delta [list $key removed]
                    dict incr lost $kind
                    dict unset origin $name
                }
            }
        }

        # Check that each kind's count follows from the last stage's and the changes.
        set previous_counts [expr {$previous eq "" ? {} : [count_kinds $previous]}]
        set added 0
        set removed 0
        foreach kind $kind_names {
            incr added [count_of $gained $kind]
            incr removed [count_of $lost $kind]
            set expected [expr {[count_of $previous_counts $kind] + [count_of $gained $kind] - [count_of $lost $kind]
                + [count_of $moved_in $kind] - [count_of $moved_out $kind]}]
            if {$expected != [count_of $counts $kind]} {
                error "check: FAIL $stage of $design: $kind expected $expected, counted [count_of $counts $kind]"
            }
        }
        set previous_count [expr {$previous eq "" ? 0 : [dict size $previous]}]
        if {$previous_count + $added - $removed != $count} {
            error "check: FAIL $stage of $design: $previous_count + $added - $removed is not $count"
        }
        puts "check: $design $stage, [grouped $previous_count] + [grouped $added] - [grouped $removed] = [grouped $count] instances"

        # Tabulate the stage's changes in table order. The netlist itself is the first column of
        # the counts and needs no row here.
        if {$previous ne ""} {
            set keys [lsort -unique [lmap key [dict keys $delta] {lindex $key 0}]]
            foreach kind $kind_names {
                foreach key $keys {
                    if {[lindex $key 0] ne $kind} continue
                    set row [list $stage $key]
                    foreach what {added removed moved resized threshold scan} {
                        set number [expr {[dict exists $delta [list $key $what]] ? [dict get $delta [list $key $what]] : 0}]
                        lappend row [expr {$number ? [grouped $number] : ""}]
                    }
                    lappend changes $row
                }
            }
        }

        set examples {}
        dict for {name entry} $cells {
            if {[lindex $entry 1] eq "other" && [llength $examples] < 5} {
                lappend examples "``$name`` ([lindex $entry 0])"
            }
        }
        if {[llength $examples]} {
            lappend others [list $stage [grouped [count_of $counts other]] [join $examples ", "]]
        }
        set previous $cells
    }
    return [list $design $stages $counts_by_stage $changes $others $sources $added_in $previous $origin]
}

# Return the lines of one design's stage sections.
proc design_lines {design_figures title} {
    global kind_names kinds
    lassign $design_figures design stages counts_by_stage changes others sources added_in final origin
    set lines [heading $title -]

    lappend lines {*}[heading "Sources" ~]
    lappend lines {*}[simple_table {stage source date instances} $sources] ""

    lappend lines {*}[heading "Kinds" ~]
    set rows {}
    foreach kind $kind_names {
        if {![dict exists $added_in $kind]} continue
        lappend rows [list $kind [dict get $kinds $kind] [join [dict keys [dict get $added_in $kind]] ", "]]
    }
    lappend lines {*}[simple_table {kind "recognised as" "added in"} $rows] ""

    lappend lines {*}[heading "Cells by kind and stage" ~]
    set rows {}
    set totals [list total]
    foreach stage $stages {
        set sum 0
        dict for {kind number} [dict get $counts_by_stage $stage] {
            incr sum $number
        }
        lappend totals [grouped $sum]
    }
    foreach kind $kind_names {
        if {![dict exists $added_in $kind]} continue
        set row [list $kind]
        foreach stage $stages {
            lappend row [grouped [count_of [dict get $counts_by_stage $stage] $kind]]
        }
        lappend rows $row
    }
    lappend rows $totals
    lappend lines {*}[simple_table [concat kind $stages] $rows] ""

    lappend lines {*}[heading "Changes by stage" ~]
    lappend lines "A cell that keeps its name but takes another master counts as resized, as a threshold swap" \
        "(the same cell in another flavour) or as a scan swap. Registers added or removed are given by" \
        "unit. A cell that moves to another kind under its own name is counted under moved." ""
    set header {stage kind added removed moved resized threshold "scan swap"}
    if {![llength [lsearch -all -not -exact [lmap row $changes {lindex $row 4}] ""]]} {
        set header [lreplace $header 4 4]
        set changes [lmap row $changes {lreplace $row 4 4}]
    }
    lappend lines {*}[simple_table $header $changes] ""

    lappend lines {*}[heading "Final cells by the stage that added them" ~]
    set stage_of [dict create]
    dict for {name entry} $final {
        dict incr stage_of [list [lindex $entry 1] [dict get $origin $name]]
    }
    set rows {}
    foreach kind $kind_names {
        set row [list $kind]
        set any 0
        foreach stage $stages {
            set number [count_of $stage_of [list $kind $stage]]
            lappend row [expr {$number ? [grouped $number] : ""}]
            incr any $number
        }
        if {$any} {
            lappend rows $row
        }
    }
    lappend lines {*}[simple_table [concat kind $stages] $rows] ""

    lappend lines {*}[heading "Buffers that drive nothing or one buffer alone ([lindex $stages end])" ~]
    set feeds [dict create]
    dict for {name entry} $final {
        lassign $entry master kind unit feed
        if {$feed ne ""} {
            dict incr feeds [list $kind $feed]
        }
    }
    set rows {}
    foreach kind $kind_names {
        set none [count_of $feeds [list $kind none]]
        set buffer [count_of $feeds [list $kind buffer]]
        if {$none || $buffer} {
            lappend rows [list $kind [grouped $none] [grouped $buffer]]
        }
    }
    if {[llength $rows]} {
        lappend lines {*}[simple_table {kind "drives nothing" "drives one buffer alone"} $rows] ""
    } else {
        lappend lines "Every buffer drives a port, a cell other than a buffer, or more than one load." ""
    }

    if {[llength $others]} {
        lappend lines "Cells of no known kind:" ""
        lappend lines {*}[simple_table {stage cells examples} $others] ""
    } else {
        lappend lines "No cell at any stage falls outside the kinds above." ""
    }
    return $lines
}

# Return the final counts of a design: by kind, and the sums without fill and taps, and macros.
proc sums {counts} {
    set all 0
    dict for {kind number} $counts {
        incr all $number
    }
    set unfilled [expr {$all - [count_of $counts fill]}]
    set bare [expr {$unfilled - [count_of $counts tap]}]
    set cells [expr {$bare - [count_of $counts sram] - [count_of $counts partition]}]
    return [list $all $unfilled $bare $cells]
}

proc last_counts {design_figures} {
    lassign $design_figures design stages counts_by_stage
    return [dict get $counts_by_stage [lindex $stages end]]
}

proc first_counts {design_figures} {
    lassign $design_figures design stages counts_by_stage
    return [dict get $counts_by_stage [lindex $stages 0]]
}

proc final_lines {design_figures} {
    global kind_names
    set counts [last_counts $design_figures]
    lassign [sums $counts] all unfilled bare cells
    set rows {}
    foreach kind $kind_names {
        set number [count_of $counts $kind]
        if {!$number} continue
        set share [expr {$kind in {fill tap sram partition} ? "" : [format "%.1f%%" [expr {100.0 * $number / $cells}]]}]
        lappend rows [list $kind [grouped $number] $share]
    }
    lappend rows [list "all instances" [grouped $all] ""]
    lappend rows [list "without fill" [grouped $unfilled] ""]
    lappend rows [list "without fill and taps" [grouped $bare] ""]
    lappend rows [list "standard cells" [grouped $cells] "100.0%"]
    return [simple_table {kind cells "share of standard cells"} $rows]
}

# Return the registers and clock gates of the final stage by unit, largest first.
proc unit_lines {design_figures} {
    lassign $design_figures design stages counts_by_stage changes others sources added_in final
    set registers [dict create]
    set gates [dict create]
    dict for {name entry} $final {
        lassign $entry master kind unit
        if {$kind eq "register"} {
            dict incr registers $unit
        } elseif {$kind eq "clock_gate"} {
            dict incr gates $unit
        }
    }
    set total 0
    dict for {unit number} $registers {
        incr total $number
    }
    set units [lsort -unique [concat [dict keys $registers] [dict keys $gates]]]
    set ordered [lsort -integer -decreasing -index 1 [lmap unit $units {list $unit [count_of $registers $unit]}]]
    set rows {}
    set gate_total 0
    foreach entry $ordered {
        lassign $entry unit number
        set gate_count [count_of $gates $unit]
        incr gate_total $gate_count
        lappend rows [list $unit [grouped $number] [format "%.1f%%" [expr {100.0 * $number / $total}]] \
            [expr {$gate_count ? $gate_count : ""}]]
    }
    lappend rows [list total [grouped $total] "100.0%" $gate_total]
    return [list $total [simple_table {unit registers share "clock gates"} $rows]]
}

# Return a summary row: the figure of the top, of the lane and of the whole design.
proc summary_row {label top_number lane_number copies} {
    return [list $label [grouped $top_number] [grouped $lane_number] [grouped [expr {$top_number + $copies * $lane_number}]]]
}

proc write_record {} {
    set top [design_sections $::env(CELLS_TOP)]
    set lane [design_sections $::env(CELLS_LANE)]
    set top_design [lindex $top 0]
    set lane_design [lindex $lane 0]

    set copies [count_of [last_counts $top] partition]
    lassign [unit_lines $top] top_registers top_unit_lines
    lassign [unit_lines $lane] lane_registers lane_unit_lines
    set top_stage [lindex $top 1 end]
    set lane_stage [lindex $lane 1 end]

    set lines [list ".. Generated by scripts/cell_kinds.tcl (make top-cells); do not edit." ""]
    lappend lines {*}[heading "Cells of the top and the lane by kind and stage" =]
    lappend lines \
        "Every instance of each stage database is put in exactly one kind, by its name where the layout" \
        "tool or the flow named it and by its master otherwise. The first column of each design is its" \
        "synthesized netlist. A stage's counts must add up to the database's own instance count and" \
        "follow from the last stage's counts and the instances added, removed and moved between kinds," \
        "or the record is not written. Standard cells are all instances but fill, taps, SRAMs and" \
        "partitions." ""

    set top_synth [sums [first_counts $top]]
    set lane_synth [sums [first_counts $lane]]
    set top_final [sums [last_counts $top]]
    set lane_final [sums [last_counts $lane]]
    set rows [list \
        [summary_row "synthesized netlist, all instances" [lindex $top_synth 0] [lindex $lane_synth 0] $copies] \
        [summary_row "synthesized netlist, standard cells" [lindex $top_synth 3] [lindex $lane_synth 3] $copies] \
        [summary_row "standard cells as placed ($top_stage, $lane_stage)" [lindex $top_final 3] [lindex $lane_final 3] $copies] \
        [summary_row "added by the layout" [expr {[lindex $top_final 3] - [lindex $top_synth 3]}] \
            [expr {[lindex $lane_final 3] - [lindex $lane_synth 3]}] $copies] \
        [summary_row "taps" [count_of [last_counts $top] tap] [count_of [last_counts $lane] tap] $copies] \
        [summary_row "fill" [count_of [last_counts $top] fill] [count_of [last_counts $lane] fill] $copies] \
        [summary_row "registers" $top_registers $lane_registers $copies] \
        [summary_row "SRAMs" [count_of [last_counts $top] sram] [count_of [last_counts $lane] sram] $copies]]
    lappend lines {*}[heading "Summary" -]
    lappend lines "The whole design counts the top once and the lane $copies times, as the top places it." ""
    lappend lines {*}[simple_table [list figure $top_design $lane_design "whole design"] $rows] ""

    lappend lines {*}[heading "Final count of $top_design by kind ($top_stage)" ~]
    lappend lines {*}[final_lines $top] ""
    lappend lines {*}[heading "Registers of $top_design by unit" ~]
    lappend lines "Registers outside every unit are given under the design's own name." ""
    lappend lines {*}$top_unit_lines ""
    lappend lines {*}[heading "Final count of $lane_design by kind ($lane_stage)" ~]
    lappend lines {*}[final_lines $lane] ""
    lappend lines {*}[heading "Registers of $lane_design by unit" ~]
    lappend lines {*}$lane_unit_lines ""

    lappend lines {*}[design_lines $top "Top ($top_design)"]
    lappend lines {*}[design_lines $lane "Lane ($lane_design)"]

    while {[lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }
    set record [open $::env(CELLS_RECORD) w]
    puts $record [join $lines "\n"]
    close $record
    puts "cells: wrote $::env(CELLS_RECORD)"
}

# Compare the censuses and write the record if one is named, or else take one census. The layout
# tool holds one design a session, so each database needs a run of its own.
if {[info exists ::env(CELLS_RECORD)]} {
    write_record
} else {
    write_census
}
