# pb_group scan shift constraints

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

# The bank macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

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
set data_inputs [get_ports -filter "direction == input" {rst_n wr* inj* rq*}]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Functional outputs
set data_outputs [get_ports -filter "direction == output" {wr_credit rq_credit ecc_* fifo_level* busy}]
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Returns into the return buffer of pb_reorder
# The return buffer's regfiles are written in shift as well, so the returns
# keep the functional mode's minimum of 35 ps after the mean edge.
set return_outputs [get_ports {rt_*}]
set_output_delay {*}$outside -max 4000 $return_outputs
set_output_delay {*}$outside -min -35 $return_outputs
