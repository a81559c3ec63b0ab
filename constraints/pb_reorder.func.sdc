# pb_reorder functional constraints

# Clock
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan held off
set_case_analysis 0 [get_ports scan_en]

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
#
# Every budget counts from the mean clock arrival at the registers. Of the
# 864 ps that a cycle leaves after setup uncertainty, each block gets its
# share as the port delay of the sender, or receiver, and the top-level
# wire:
#
#   path                                 sender   top wire   receiver
#   top pins -> rd*                        445        50         369
#   top pins -> eg*_ready                  400       100         364
#   rd*_ready, fr* -> top pins             369        50         445
#   eg* -> top pins                        414        50         400
#   top register -> rst_n, hash*, scan     200       250         414
#   top register -> late_write             200       250         414
#   pb_group rt_*, rq_credit -> here       200       250         414
#   dispatch register -> g*_rq_*           200       250         414
#   levels, busy -> top registers          200       250         414
#
# pb_reorder touches the north and east die edges, so its rd, fr and eg
# pins face the top's own pins. The top adds a port buffer and, on ready
# and valid, the reset gate, within 50 ps. The cross-die shares are those
# of pb_group. rd_hold reaches rd*_ready through gates only, so its
# register stands in the top beside this pin and arrives within 150 ps.
# That leaves 219 ps for the gates here before the 50 ps of top wire and
# the 445 ps budget of the rd*_ready pins. The egress readies carry 50 ps
# more, because the return buffers of pb_reorder lead the groups' return
# registers, so its own registers sat 40 to 60 ps ahead of the top's at
# the slow corner in the top's routes.
#
# Hold: inputs assume no arrival before the mean edge, and outputs arrive
# at least the hold uncertainty after it. The returns arrive at least
# 35 ps after the mean edge, because pb_group delays its rt_* outputs that
# much. With the return buffer clocks 30 to 40 ps ahead of the mean, that
# covers the macros' hold without hold buffers here.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Read requests from the top pins
set request_inputs [get_ports {rd0_valid rd0_addr* rd1_valid rd1_addr*}]
set_input_delay {*}$outside -max 495 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 495 [get_ports {rd0_ready rd1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {rd0_ready rd1_ready}]

# Egress and freed addresses to the top pins
set egress_outputs [get_ports {eg0_valid eg0_data* eg0_tag* eg0_err eg1_valid eg1_data* eg1_tag* eg1_err}]
set_output_delay {*}$outside -max 450 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 500 [get_ports {eg0_ready eg1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {eg0_ready eg1_ready}]
set freed_outputs [get_ports {fr0_valid fr0_addr* fr1_valid fr1_addr*}]
set_output_delay {*}$outside -max 495 $freed_outputs
set_output_delay {*}$outside -min 0 $freed_outputs

# Reset, hash load, late writes and scan from top registers
set control_inputs [get_ports {rst_n late_write* hash_load hash_row* hash_key scan_in*}]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Read hold from the top register beside this pin
set_input_delay {*}$outside -max 150 [get_ports rd_hold]
set_input_delay {*}$outside -min 0 [get_ports rd_hold]

# Returns and read credits from pb_group
set return_inputs [get_ports {g*_rt_*}]
set_input_delay {*}$outside -max 450 $return_inputs
set_input_delay {*}$outside -min 35 $return_inputs
set_input_delay {*}$outside -max 450 [get_ports {g*_rq_credit}]
set_input_delay {*}$outside -min 0 [get_ports {g*_rq_credit}]

# Read requests to pb_group
set request_outputs [get_ports {g*_rq_valid g*_rq_bank g*_rq_row* g*_rq_addr* g*_rq_slot*}]
set_output_delay {*}$outside -max 664 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# Occupancy and busy to top registers
set status_outputs [get_ports {retbuf_level* tracker_level* busy}]
set_output_delay {*}$outside -max 664 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# Scan outputs
# The chains carry no functional data, and the top pins that they reach
# get half a cycle, as the scan inputs do.
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
