# pb_top scan shift constraints

# Clock
# The divider's clock gate is held open by scan_en, so every register,
# the AXI registers too, shifts on clk.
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

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The scan ports get the specification's 4 ns. Functional ports carry no
# test data in shift, and get half the period so that every path stays
# timed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
set data_inputs [get_ports -filter "direction == input" {wr* rd* eg* s_axi_*}]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports -filter "direction == output" {wr* rd* fr* eg* s_axi_* axi_phase}]
set_output_delay {*}$outside -max 5000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Asynchronous resets
# The resets clear the synchronizers at once and reach the forced
# outputs through their clear arcs. Half the period bounds that path, and
# hold is left unchecked because the assertion has no clock. The bound
# counts from the clock edge rather than from the registers' mean arrival.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_input_delay -clock clk 0 $reset_inputs
set_max_delay 5000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
