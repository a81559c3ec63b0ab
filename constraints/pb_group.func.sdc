# pb_group functional constraints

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

# The bank macros have a typical view only, so they carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# Every budget counts from the mean clock arrival at the registers. Of the
# 864 ps that a cycle leaves after setup uncertainty, a path between two
# blocks splits into the sender's share, the top-level wire and the
# receiver's share. Each block gets its share as the port delay of the
# other two parts:
#
#   path                                sender   top wire   receiver
#   spine register -> wr*                 120        80         664
#   top register -> rst_n, inj*, scan     200       250         414
#   pb_reorder dispatch -> rq_*           200       250         414
#   rt_* -> pb_reorder return buffers     200       250         414
#   credits, status -> top                200       250         414
#
# A spine register stands beside the write pins of its group. The longest
# top-level wire runs from the east end of u_group0 through the spine to
# the return pins of pb_reorder, about 200 um of buffered M4 and M6, which
# takes about 120 ps at the slow corner. The budgets hold for all four
# placements of pb_group because each uses the worst of them.
#
# Hold: inputs assume no arrival before the mean edge, and outputs arrive
# at least the hold uncertainty after it. The returns must arrive later:
# the return buffer macros need 55 ps of hold with their derate, and two
# separate trees add about 25 ps of OCV, while the macro clocks run 30 to
# 40 ps ahead of these registers. The 35 ps minimum on rt_* builds that
# delay here, so that pb_reorder needs no hold buffers on its 1,190 return
# inputs.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Write lanes from the spine registers
set write_inputs [get_ports {wr_valid* wr_inject* wr0_* wr1_*}]
set_input_delay {*}$outside -max 200 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs

# Read requests from the dispatch register of pb_reorder
set request_inputs [get_ports {rq_valid rq_bank rq_row* rq_addr* rq_slot*}]
set_input_delay {*}$outside -max 450 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs

# Reset, injection and scan from top registers
set control_inputs [get_ports {rst_n inj_pos0* inj_pos1* inj_double scan_in*}]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Returns into the return buffer of pb_reorder
set return_outputs [get_ports {rt_*}]
set_output_delay {*}$outside -max 664 $return_outputs
set_output_delay {*}$outside -min -35 $return_outputs

# Credits and status to the top
set other_outputs [get_ports {wr_credit rq_credit ecc_* fifo_level* busy}]
set_output_delay {*}$outside -max 664 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs

# Scan outputs
# The chains carry no functional data, and the top pins that they reach
# get half a cycle, as the scan inputs do.
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
