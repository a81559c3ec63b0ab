# pb_group back-end settings

# Ports
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set macro_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_clock_pins {clk}
# Each bank's clock gate is the root of its branch and stands beside its
# three macros, close to the register tree. Its enable comes late in the
# cycle from the scheduler, so only gates with short enable setup are
# offered (45 to 60 ps at SS, against 107 to 118 ps for the DC cells).
set macro_gate_roots 1
set macro_gate_cells {ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx3_ASAP7_75t_L}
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
# The return outputs trade setup against hold one for one at sign-off, and
# a hold margin of 11 ps left the most of both (+33.3 and +11.2 ps, against
# +30.8 and +11.0 at 10 ps and +32.3 and +11.1 at 12 ps).
set hold_margin 11

# Hold repair keeps 20 ps of setup
# The return outputs are timed against a reference register whose derated
# clock path narrows their window in the flow by about 30 ps against
# sign-off's, so unguarded hold repair padded them to 20 ps of hold at
# sign-off and left 22 ps of setup.
set hold_setup_margin 20
