# Lane pin order

# Interface groups along the south edge, west to east. Scan and reset face the top's west edge,
# the hash unit lies west and the AES datapath east, beside the key SRAM.
set lane_pin_groups {
    scan_in scan_out scan_en rst_n
    hash_valid hash_domain hash_block
    part_valid part_hash
    cfg_valid cfg_kind cfg_addr cfg_data
    clk
    job_valid job_slot job_domain job_key_type job_tag job_block
    pad_valid pad_tag pad_data
}

# Expand the groups into bits, lowest bit first, and refuse a port that the list lacks.
proc lane_pin_order {block} {
    set bits [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
            dict lappend bits $bus [list $index $name]
        } else {
            dict lappend bits $name [list 0 $name]
        }
    }
    set order {}
    foreach group $::lane_pin_groups {
        if {![dict exists $bits $group]} {
            error "pins: port $group is not in the design"
        }
        foreach bit [lsort -integer -index 0 [dict get $bits $group]] {
            lappend order [lindex $bit 1]
        }
        dict unset bits $group
    }
    if {[dict size $bits]} {
        error "pins: no place for [dict keys $bits]"
    }
    return $order
}
