# Engine top constraints

# Mode
# ime_func.sdc and ime_shift.sdc set the mode and its case analysis, then read
# this file. Synthesis reads it alone, which gives func timing with scan_en free.
set ime_synthesis [expr {![info exists ime_mode]}]
if {$ime_synthesis} {
  set ime_mode func
}
if {$ime_mode eq "shift"} {
  set period 10000.0
} else {
  set period 888.8
}

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Ports by edge
set data_inputs [get_ports -filter "direction == input" {req_* meta_*}]
set data_outputs [get_ports -filter "direction == output" {req_* rsp_* meta_*}]
set north_outputs [get_ports irq_*]
set west_inputs [get_ports {rst_n scan_en scan_in[*]}]
set west_outputs [get_ports {scan_out[*]}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set side_share [expr {0.40 * $period}]

if {$ime_mode eq "func"} {
  set_input_delay {*}$outside -max 356 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 356 $data_outputs
  set_output_delay {*}$outside -min 0 $data_outputs
  set_output_delay {*}$outside -max 445 $north_outputs
  set_output_delay {*}$outside -min 0 $north_outputs
} else {
  set_input_delay {*}$outside -max $side_share $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max $side_share [concat $data_outputs $north_outputs]
  set_output_delay {*}$outside -min 0 [concat $data_outputs $north_outputs]
}

set_input_delay {*}$outside -max $side_share $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $side_share $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# Synthesis sees scan_en free. The lanes' scan_en arcs (about 960 ps at SS) are
# timed in shift alone, at the 10 ns clock, because scan_en changes only between
# shift and capture, so synthesis leaves their setup out.
if {$ime_synthesis} {
  set_false_path -setup -to [get_pins u_lane*/scan_en]
}
