# pb_top settings

# Synthesis
# The partitions are hardened apart and stand here as black boxes.
set macros {}
set blackboxes {pb_group pb_reorder}

# Partitions
set partitions $blackboxes
set group_pattern {^u_group(\d)$}

# Floorplan
# The margin is a whole number of rows and of M4 pitches, so that the west
# pins of pb_reorder stay on the top's tracks, and it holds the buffers of
# the ports on the north and east edges.
set margin 2.16

# The east margin holds the buffers of the 562 egress ports in line with
# the egress pins of pb_reorder, which take every M4 track over 27 um per
# lane. At the common margin the buffers spread over three times that
# height, and their wires overflowed the margin's vertical tracks.
set east_margin 6.48
set channel 8.0
set partition_grid 0.432
set partition_halo 1.08
set tap_distance 25

# Register block in the south-west corner, beside the register port, as
# shares of the west column's width and of the die's height
set register_block_pattern {^(u_register_block|u_axi_slave|u_clock_divider|u_reset_sync_axi)\.}
set register_block_share {0.5 0.3}

# Spine wires across the cut between the group columns
set spine_wires 1353
set spine_track_use 0.70
set spine_layers {M4 M6}

# Routing
set top_routing_layer M7

# Power grid
# Bumps stand on a square array with VDD and VSS alternating like a
# checkerboard, so each rail's bumps are twice the array pitch apart along
# both axes. The mesh pitch is half the array pitch, so that one strap of
# each rail passes under every bump.
set rail_strap_pitch 5.4
set bump_pitch 20.0
set bump_size 10.0
set mesh_pitch [expr {$bump_pitch / 2}]

# Placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_R
set bare_net_span 150.0
set return_buffer BUFx4f_ASAP7_75t_L

# Spare cells
# About one cell in a hundred is a spare, in clusters that put a spare
# within 25 um of every logic cell. The west column and the spine are
# tiled at 27 um and the margins take clusters along their length, about
# 80 clusters in all, so a cluster holds three or four spares. A tie cell
# drives at most twelve spare inputs. Spares take free sites up to 40 rows
# from their anchor. Logic, and points every 5 um on its wires, that no
# cluster reaches within 20 um gets a cluster of its own, which leaves
# 5 um for the buffers of later repairs.
set spare_areas {spine west_column}
set spare_margins {north_margin south_margin east_margin}
set spare_share 0.01
set spare_cluster_minimum 3
set spare_tile_pitch 27.0
set spare_bin 1.08
set spare_bin_density 0.9
set spare_density_penalty 4.0
set spare_tie_fanout 12
set spare_search_rows 40
set spare_cover_distance 20.0
set spare_wire_step 5.0
set spare_reach_limit 25.0

# Scan
# The top's own chains take the last five scan ports, after the chains of
# the four groups and of pb_reorder.
set scan_chains 5
set first_scan_port 21
set max_chain_length 1100
set scan_band_width 2.7
set scan_enable_fanout 32
