# A bad input for the flow checks: the CI stage with the supply pins of one placed standard cell left
# open, written as a stage of its own (PROBE_STAGE) without connecting the supplies again

source flow/common/stage.tcl
read_libraries
read_db $::env(PROBE_INPUT)

set opened ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set supplies {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend supplies $iterm
        }
    }
    if {[llength $supplies] == 2} {
        foreach iterm $supplies {
            $iterm disconnect
        }
        set opened [$inst getName]
        break
    }
}
if {$opened eq ""} {
    puts "probe: FAIL no placed cell with two connected supply pins"
    exit 1
}
puts "probe: supply pins of $opened left open"
write_db $results/$::env(PROBE_STAGE).odb
