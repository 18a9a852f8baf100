# Paths between the lane pins and the registers at them

# A register drives a lane input through buffers and inverters, or a lane output loads a register
# through them. These procedures find both, with the repeaters between, for the layout scripts that
# move those registers and that make the hold buffers on their paths again.

proc pull_is_register {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match "*DFF*" $name] || [string match "SDF*" $name]}]
}

proc pull_is_repeater {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match "BUF*" $name] || [string match "INV*" $name] || [string match "HB*" $name]}]
}

# The register behind a net through buffers and inverters, followed by the repeaters passed, or an
# empty list if a gate or a port drives it
proc pull_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[pull_is_register $inst]} {
            return [list $inst]
        }
        if {[pull_is_repeater $inst]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set behind [pull_driver [$input getNet]]
                    if {[llength $behind]} {
                        return [concat $behind [list $inst]]
                    }
                    return {}
                }
            }
        }
        return {}
    }
    return {}
}

# The repeaters between a net and a load terminal beyond it, or an empty list if the terminal is
# on the net itself
proc pull_repeaters_to {net target} {
    foreach iterm [$net getITerms] {
        if {$iterm eq $target} {
            return {}
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![pull_is_repeater $inst]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set beyond [pull_repeaters_to [$output getNet] $target]
                if {$beyond ne "none"} {
                    return [concat [list $inst] $beyond]
                }
            }
        }
    }
    return none
}

# Every load of a net through buffers and inverters, as the input terminals that end the search
proc pull_loads {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        # The next register of a scan chain is no load of the function.
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        set inst [$iterm getInst]
        if {[pull_is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend ends {*}[pull_loads [$output getNet]]
                }
            }
        } else {
            lappend ends $iterm
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend ends port
    }
    return $ends
}

# The output net of a register's data output
proc pull_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}


# The registers at a lane's pins, each with the repeaters between it and its pin and the pin's x:
# the register of an input pin whose only load is that pin (of the job pins alone unless
# all_inputs), and the register that an output pin alone loads (if outputs). Returns that list
# and the counts of input and output pins whose register serves more.
proc port_registers {lane_inst all_inputs outputs} {
    set targets {}
    set kept_inputs 0
    set kept_outputs 0
    foreach iterm [$lane_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match "scan_*" $pin] || $pin in {clk rst_n}} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$iterm isInputSignal]} {
            if {![string match "job_*" $pin] && !$all_inputs} continue
            set cells [pull_driver $net]
            if {![llength $cells]} {
                incr kept_inputs
                continue
            }
            # The register may load nothing but this pin. The repeaters between them go with it.
            set register [lindex $cells 0]
            set loads [pull_loads [pull_output_net $register]]
            if {[llength $loads] != 1 || [lindex $loads 0] ne $iterm} {
                incr kept_inputs
                continue
            }
            lappend targets [list $cells $pin_x]
        } elseif {$outputs} {
            set loads [pull_loads $net]
            if {[llength $loads] != 1 || [lindex $loads 0] eq "port"} {
                incr kept_outputs
                continue
            }
            set load [lindex $loads 0]
            set register [$load getInst]
            if {![pull_is_register $register] || [[$load getMTerm] getName] ne "D"} {
                incr kept_outputs
                continue
            }
            set repeaters [pull_repeaters_to $net $load]
            if {$repeaters eq "none"} {
                error "ports: no path from [$lane_inst getName]/$pin to [$register getName]"
            }
            lappend targets [list [concat [list $register] $repeaters] $pin_x]
        }
    }
    return [list $targets $kept_inputs $kept_outputs]
}
