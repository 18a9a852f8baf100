# Scan flop swap

# Replace each rising-edge flop by its scan twin under the same name, so that sign-off and the
# equivalence check still pair it with the RTL. SE goes to scan_en; SI stays open until the chains
# are stitched by location after the first placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} continue
    set twin [[ord::get_db] findMaster SDFH${size}_$flavour]
    if {$twin eq "NULL"} {
        error "scan: no scan twin of $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# Refuse any other register, which would stay out of the chains.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        error "scan: [$inst getName] ($master_name) has no scan twin"
    }
}
puts "scan: $swapped flops swapped for scan flops"
