# Setup slack at SS and hold slack at FF at the changed registers' D pins, on a routed top and its
# extraction (make eco-paths, runs/eco_irqclear.rst)

source flow/common/stage.tcl
source flow/common/corners.tcl
read_corner_libraries {ss ff}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner [file dirname $::env(PATHS_DB)]/$::env(DESIGN)_$corner.spef
}

proc slack_at {pin delay corner} {
    with_output_to_variable text [list report_checks -to $pin -path_delay $delay -corner $corner -format end]
    if {![regexp {\s([-0-9.]+)\s+\(?(MET|VIOLATED)\)?} $text -> slack]} {
        error "paths: no $delay check at $pin at $corner:\n$text"
    }
    return $slack
}

set out [open $::env(PATHS_OUT) w]
foreach register $::env(PATHS_REGISTERS) {
    set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $register]/D"]
    if {[llength $pins] != 1} {
        error "paths: $register/D is not one pin of the design"
    }
    set line [format "%s %.1f %.1f" $register [slack_at $pins max ss] [slack_at $pins min ff]]
    puts $out $line
    puts "paths: $line"
}
close $out
