# Engine top constraints, scan shift

set ime_mode shift

# Hold scan_en high, because in shift every flip-flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/ime.sdc
