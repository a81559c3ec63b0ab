# pb_top functional constraints

# Clocks
# The divider's clock gate passes every second clk pulse, so axi_clk
# rises with clk edges 1 and 5 and falls with edge 2.
create_clock -name clk -period 889 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_divider.u_clock_gate.u_cell/GCLK]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off
set_case_analysis 0 [get_ports scan_en]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Each budget counts from the mean clock arrival at the registers of its
# clock, as the specification's limits give it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Write lanes on the west edge
set write_inputs [get_ports {wr0_valid wr0_data* wr0_tag* wr0_addr* wr1_valid wr1_data* wr1_tag* wr1_addr*}]
set_input_delay {*}$outside -max 356 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set_output_delay {*}$outside -max 356 [get_ports {wr0_ready wr1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {wr0_ready wr1_ready}]

# Read requests and freed addresses on the north edge
set read_inputs [get_ports {rd0_valid rd0_addr* rd1_valid rd1_addr*}]
set_input_delay {*}$outside -max 445 $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs
set read_outputs [get_ports {rd0_ready rd1_ready fr0_* fr1_*}]
set_output_delay {*}$outside -max 445 $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# Egress on the east edge
set egress_outputs [get_ports {eg0_valid eg0_data* eg0_tag* eg0_err eg1_valid eg1_data* eg1_tag* eg1_err}]
set_output_delay {*}$outside -max 400 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 400 [get_ports {eg0_ready eg1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {eg0_ready eg1_ready}]

# AXI4-Lite on the south edge
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -max 710 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -max 710 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
set_output_delay {*}$outside -max 445 [get_ports axi_phase]
set_output_delay {*}$outside -min 0 [get_ports axi_phase]

# Scan ports
# The chains carry no functional data. Inside the partitions' timing views
# the scan inputs still reach their first flops, whatever scan_en holds,
# and those flops sit up to 56 ps ahead of the top's at the slow corner,
# so the chip must settle scan_in within 300 ps of the edge. Outputs get
# half a cycle.
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 445 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Asynchronous resets
# rst_n and axi_rst_n clear the reset synchronizers at once, and the
# forced ready and valid outputs follow through the synchronizers' clear
# arcs. One clk period bounds that path, and hold is left unchecked
# because the assertion has no clock. The bound counts from the clock
# edge rather than from the registers' mean arrival, which would take the
# whole tree's latency off it.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_input_delay -clock clk 0 $reset_inputs
set_max_delay 889 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
