# Hold buffers of the top

set results $::env(CENSUS_RESULTS)
set final_db $results/10_final.odb
set stages {7_cts 8_groute 9b_eco}

# classes in order of precedence
set classes {lane_input lane_output port scan sram register}

# names that the layout steps give their cells, as in the cell census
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
    {^_[0-9]+_$}                    logic
}
set buffer_kinds {port_buffer rebuffer load_slew max_length hold clock_tree clock_pin eco_slew eco_port}

proc kind_of {inst} {
    set name [$inst getName]
    foreach {pattern kind} $::name_rules {
        if {[regexp $pattern $name]} {
            return $kind
        }
    }
    return other
}

proc is_buffer {inst} {
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        return 1
    }
    return [regexp {^(hold|rebuffer|input|output|load_slew|max_length)} [$inst getName]]
}

proc is_lane {master} {
    return [expr {[$master isBlock] && ![string match fakeram* [$master getName]]}]
}

proc signal_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm is${direction}Signal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Return the loads of a net other than the driver, as input terminals and output ports.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads $bterm
        }
    }
    return $loads
}

proc port_class {name} {
    if {[string match scan_* $name]} {
        return scan
    }
    if {[regexp {^(req|rsp|meta|irq)_} $name]} {
        return port
    }
    return ""
}

# Return the class that each load of the chain would give it, past every buffer and inverter.
proc end_classes {hold} {
    set ends {}
    set queue [list $hold]
    set seen [dict create [$hold getName] 1]
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        set net [signal_net $inst Output]
        if {$net eq ""} continue
        foreach load [net_loads $net] {
            if {[string match *dbBTerm* $load]} {
                set class [port_class [$load getName]]
                lappend ends [expr {$class eq "" ? "register" : $class}]
                continue
            }
            set cell [$load getInst]
            if {[is_buffer $cell]} {
                if {![dict exists $seen [$cell getName]]} {
                    dict set seen [$cell getName] 1
                    lappend queue $cell
                }
                continue
            }
            set master [$cell getMaster]
            if {[is_lane $master]} {
                lappend ends lane_input
            } elseif {[string match fakeram* [$master getName]]} {
                lappend ends sram
            } elseif {[string match SDFH* [$master getName]] && [[$load getMTerm] getName] eq "SI"} {
                lappend ends scan
            } else {
                lappend ends register
            }
        }
    }
    return $ends
}

# Return the class that the chain's source gives it, or "" for a source of no class.
proc source_class {hold} {
    set inst $hold
    for {set step 0} {$step < 1000} {incr step} {
        set net [signal_net $inst Input]
        if {$net eq ""} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [port_class [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_lane [$driver getMaster]]} {
            return lane_output
        }
        if {![is_buffer $driver]} {
            return ""
        }
        set inst $driver
    }
    error "census: FAIL no source found behind [$hold getName] within $step cells"
}

# Return the one load of a buffer's output when it has exactly one, an instance, and "" otherwise.
proc single_load {inst} {
    set net [signal_net $inst Output]
    if {$net eq ""} {
        return ""
    }
    set loads [net_loads $net]
    if {[llength $loads] != 1 || [string match *dbBTerm* [lindex $loads 0]]} {
        return ""
    }
    return [[lindex $loads 0] getInst]
}

proc csv_line {fields} {
    set cells {}
    foreach field $fields {
        if {[regexp {[",]} $field]} {
            set field "\"[string map {\" \"\"} $field]\""
        }
        lappend cells $field
    }
    return [join $cells ,]
}

# List the hold buffers of each stage by name
foreach stage $stages {
    set db $results/$stage.odb
    if {![file exists $db]} {
        error "census: FAIL stage database $db is missing"
    }
    read_db $db
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    dict set stage_names $stage $names
    puts "census: $stage, [dict size $names] hold buffers"
    ord::clear
}

read_db $final_db
set block [ord::get_db_block]
set holds {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend holds $inst
    }
}
set hold_count [llength $holds]
puts "census: $final_db, design [$block getName], $hold_count hold buffers"

# Class each hold buffer and find the stage that added it
# A name counts from the first stage of the unbroken run of stages that hold it up to the final
# database, so a name that was taken off and given again later counts at its later stage.
set class_count [dict create]
set stage_count [dict create]
set tally [dict create]
set unclassed {}
set fanout [dict create]
set masters [dict create]
set details {}
foreach hold $holds {
    set name [$hold getName]
    set ends [lsort -unique [end_classes $hold]]
    set source [source_class $hold]
    set class ""
    if {[llength $ends]} {
        foreach candidate $classes {
            if {$candidate in $ends || $candidate eq $source} {
                set class $candidate
                break
            }
        }
    }
    if {$class eq ""} {
        lappend unclassed $name
        continue
    }

    set origin after_9b_eco
    foreach stage [lreverse $stages] {
        if {![dict exists $stage_names $stage $name]} break
        set origin $stage
    }

    dict incr tally [list $class $origin]
    dict incr class_count $class
    dict incr stage_count $origin
    if {[llength $ends] > 1} {
        dict incr fanout $class
    }
    set master [[$hold getMaster] getName]
    dict incr masters $master
    lappend details [list $name $master $origin $class $source [join $ends " "]]
}
if {[llength $unclassed]} {
    error "census: FAIL [llength $unclassed] hold buffers of no class, such as [lrange $unclassed 0 9]"
}

# Chain hold buffers that drive one other hold buffer alone
set next [dict create]
set previous [dict create]
foreach hold $holds {
    set load [single_load $hold]
    if {$load ne "" && [string match hold* [$load getName]]} {
        dict set next [$hold getName] [$load getName]
        dict set previous [$load getName] [$hold getName]
    }
}
set chains [dict create]
set chain_buffers [dict create]
set chained 0
set longest 0
foreach hold $holds {
    set name [$hold getName]
    if {[dict exists $previous $name]} continue
    set length 1
    while {[dict exists $next $name]} {
        set name [dict get $next $name]
        incr length
    }
    set bin [expr {$length >= 5 ? "5+" : $length}]
    dict incr chains $bin
    dict incr chain_buffers $bin $length
    set longest [expr {max($longest, $length)}]
    incr chained $length
}
puts "census: [dict size $next] hold buffers drive another hold buffer alone"

# Count buffers that drive one buffer alone, by the kind of each
set feeds [dict create]
set kind_count [dict create]
set hold_to_buffer 0
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {$kind ni $buffer_kinds} continue
    dict incr kind_count $kind
    set load [single_load $inst]
    if {$load eq "" || ![is_buffer $load]} continue
    set load_master [[$load getMaster] getName]
    dict incr feeds [list $kind [expr {[string match INV* $load_master] ? "inverter" : [kind_of $load]}]]
    if {$kind eq "hold" && [regexp {^(BUF|HB)} $load_master]} {
        incr hold_to_buffer
    }
}
# The cell census counts a load of a BUF master alone, so print that figure too for comparison.
puts "census: $hold_to_buffer hold buffers drive one BUF cell alone"

# Check that every count adds up to the hold buffers of the database
set sums [dict create classes 0 stages 0 masters 0 chains $chained]
foreach {what counts} [list classes $class_count stages $stage_count masters $masters] {
    dict for {key number} $counts {
        dict incr sums $what $number
    }
}
set failed 0
dict for {what sum} $sums {
    if {$sum != $hold_count} {
        puts "check: FAIL the $what hold $sum buffers, the database $hold_count"
        set failed 1
    }
}
if {$failed} {
    error "census: FAIL counts of $final_db do not add up"
}
puts "check: $hold_count hold buffers, each in one class and one stage"

# Write the census
set out [open $::env(CENSUS_OUT).new w]
puts $out [csv_line {table row column value}]
puts $out [csv_line [list source database "" $final_db]]
puts $out [csv_line [list source date "" [clock format [file mtime $final_db] -format {%Y-%m-%d %H:%M} -gmt 1]]]
puts $out [csv_line [list source design "" [$block getName]]]
puts $out [csv_line [list source hold_buffers "" $hold_count]]
foreach class $classes {
    foreach stage [concat $stages after_9b_eco] {
        if {[dict exists $tally [list $class $stage]]} {
            puts $out [csv_line [list class $class $stage [dict get $tally [list $class $stage]]]]
        }
    }
    if {[dict exists $fanout $class]} {
        puts $out [csv_line [list fanout $class "" [dict get $fanout $class]]]
    }
}
foreach length {1 2 3 4 5+} {
    if {[dict exists $chains $length]} {
        puts $out [csv_line [list chain $length chains [dict get $chains $length]]]
        puts $out [csv_line [list chain $length buffers [dict get $chain_buffers $length]]]
    }
}
puts $out [csv_line [list chain longest "" $longest]]
foreach entry [lsort -integer -decreasing -index 1 [lmap {master number} $masters {list $master $number}]] {
    puts $out [csv_line [list master [lindex $entry 0] "" [lindex $entry 1]]]
}
foreach kind $buffer_kinds {
    if {[dict exists $kind_count $kind]} {
        puts $out [csv_line [list buffers $kind "" [dict get $kind_count $kind]]]
    }
}
dict for {key number} $feeds {
    puts $out [csv_line [list feeds {*}$key $number]]
}
close $out
file rename -force $::env(CENSUS_OUT).new $::env(CENSUS_OUT)
puts "census: wrote $::env(CENSUS_OUT)"

if {[info exists ::env(CENSUS_BUFFERS)]} {
    set out [open $::env(CENSUS_BUFFERS) w]
    puts $out [csv_line {name master stage class source loads}]
    foreach entry $details {
        puts $out [csv_line $entry]
    }
    close $out
    puts "census: wrote $::env(CENSUS_BUFFERS)"
}
