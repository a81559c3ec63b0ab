# pb_top back-end settings

# Ports
set port_buffer BUFx4_ASAP7_75t_R

# Register tree
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# Partition clock feeds
# A trunk of repeaters runs from the clock port through the spine, the
# only rows between the port and the clk pin of pb_reorder, and feeds it.
# Each group's clk pin taps the trunk through delay buffers and a leaf
# buffer of its own.
set feed_buffer BUFx16f_ASAP7_75t_L
set feed_spacing 90.0
set leaf_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Return repeaters take the two largest sizes only. The smaller ones slow
# most from the fast to the slow corner, and with them the top's registers
# stood 34 ps further behind pb_reorder's at the slow corner than at the
# fast one. The read requests are padded for hold at the fast corner and
# paid that spread in setup at the slow one, 13 ps under release 1.4.
set return_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Delay buffers are SLVT, whose delay grows least from the fast to the
# slow corner, so that a balance aimed over both corners is nearest at
# each of them.
set delay_buffer BUFx4f_ASAP7_75t_SL

# Hold repair
# A margin of 5 ps padded some port paths into the partitions whose setup
# stops the padding, 2,900 buffers for 121 ends that missed hold by at
# most 5 ps. The partitions keep 10 ps inside, where flat timing reads
# hold a few ps worse than each partition alone.
set hold_buffer_prefix hold
set hold_margin 1
