# Engine top constraints, functional mode

set ime_mode func

# Hold scan_en low, because the engine runs its function with every scan
# multiplexer on the data input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

source constraints/ime.sdc
