# pb_reorder back-end settings

# Ports
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
# The return buffer macros are clocked ahead of the registers, so that
# the returns of pb_group meet their write pins' hold without buffers.
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# The branch roots are strong sizes only, and get their delay from the
# tree net they hang on. A BUFx2 root driving five leaves was 50 ps later
# on the slow corner than the aim on the fast one had planned.
set macro_clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_clock_pins {wclk rclk}
# The return buffers' write and read clock gates are sized with the roots.
# Each drives five leaves spread over two or three macro rows. ICGx8DC in
# RVT is left out, because it needs 107 to 117 ps of enable setup at the
# slow corner, against 44 to 77 ps for these, and its clock arrives about
# 170 ps ahead of the register mean.
set macro_gate_cells {ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_R ICGx8DC_ASAP7_75t_L}
set macro_clock_lead 35
set macro_clock_corners {slow fast}
# Hold on the returns binds, and setup into the write pins has about
# 400 ps to spare, so a branch that trails its aim counts three times
# what one that leads by as much does. Group 3 lies between two tree
# levels and otherwise took the later one, 5 ps behind the registers.
set macro_clock_late_weight 3
# The top macros lie far from the early tree nets, which stay near the
# clock pin low on the west edge, so the drivers may reach that far.
set macro_tap_reach 150
set macro_leaf_buffer BUFx12f_ASAP7_75t_L
set macro_driver_buffer BUFx16f_ASAP7_75t_L
set macro_leaves_per_driver 5

# Repair margins
# Detailed routing and the final extraction moved the worst slack by up to
# 25 ps of setup and 5 ps of hold from the estimates that repair worked on.
set setup_margin 20
set hold_buffer_prefix hold
set hold_margin 10
