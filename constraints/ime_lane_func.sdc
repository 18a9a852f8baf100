# Lane constraints, functional mode

# clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The key SRAM has a typical view only, so its delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Hold scan_en low, as in functional use, so that every flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# begin of the port budgets, written by scripts/port_budgets.py from runs/port_needs.csv

# pad jobs, hash blocks and configuration from the top's lane-port registers
set_input_delay {*}$outside -max 450 [get_ports {job_* hash_* cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {job_* hash_* cfg_*}]

# pads and partial hashes to the top's lane-port registers
set_output_delay {*}$outside -max 400 [get_ports {pad_* part_*}]
set_output_delay {*}$outside -min 0 [get_ports {pad_* part_*}]

# reset from the top's single reset register
set_input_delay {*}$outside -max 520 [get_ports {rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n}]

# scan ports straight from and to the top's west edge
set_input_delay {*}$outside -max 650 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 680 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
# end of the port budgets
