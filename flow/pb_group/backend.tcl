# pb_group back-end settings

# Ports
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_clock_pins {clk}
set macro_clock_lead 0
set macro_tap_reach 60
set macro_leaf_buffer BUFx12f_ASAP7_75t_L
set macro_driver_buffer BUFx16f_ASAP7_75t_L
set macro_leaves_per_driver 5

# Repair margins
# Detailed routing and the final extraction moved the worst slack by up to
# 25 ps of setup and 5 ps of hold from the estimates that repair worked on.
set setup_margin 20
set hold_buffer_prefix hold
set hold_margin 10
