# pb_reorder scan shift constraints

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held on
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The return buffer macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The top gives its scan pins 4 ns and reaches these ports over at most
# 0.5 ns of wire. Functional ports carry no test data in shift. They get
# 4 ns each, so that every path stays timed and one that passes straight
# through still has 2 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports
set_input_delay {*}$outside -max 4500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional inputs
set data_inputs [get_ports -filter "direction == input" {rst_n rd* late_write* hash* eg* g*_rq_credit}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Returns from pb_group
# The returns leave the output registers of pb_group, whose own
# constraints hold them at least 35 ps after the mean edge in shift as in
# the functional mode. The same tree clocks those registers in both
# modes, so the regfile write pins see that minimum here too.
set return_inputs [get_ports {g*_rt_*}]
set_input_delay {*}$outside -max 4000 $return_inputs
set_input_delay {*}$outside -min 35 $return_inputs

# Functional outputs
set data_outputs [get_ports -filter "direction == output" {rd* eg* fr* g*_rq_* retbuf_level* tracker_level* busy}]
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
