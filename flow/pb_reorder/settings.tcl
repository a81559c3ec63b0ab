# pb_reorder settings

# Synthesis
set macros {fakeregfile_64x64}
set blackboxes {}

# Floorplan
# The outline is frozen, because the top is floorplanned on this
# partition's abstract.
set die_width 52.704
set core_height 235.0
set target_utilization 0.56
set macro_halo 1.5
set macro_pins_face west
set tap_distance 25
set return_buffer_columns 3
set group_pattern {g_group\D*(\d)}
set word_pattern {g_word\D*(\d)}

# Rows west of the first column
# They take the port buffers of the returns, about 80 um2 over the 164 um of
# the return pins, and the first column's clock leaves.
set return_strip_width 3.0

# Rows between the columns
# Each channel holds one strap pair of the grid and the clock leaves of the
# column east of it, a BUFx12f and two end caps.
set channel_width 1.2

# Groups from north to south, in the order in which their returns reach
# the west edge at the top: u_group1 above the spine, u_group0 and
# u_group2 through it, u_group3 below it.
set group_order {1 0 2 3}

# Pins, as shares of the west edge from the south end
set return_pin_span {0.15 0.85}
set control_pin_span {0.02 0.15}

# Pin rules of the check, first match wins
set pin_rules [list \
  [list g*_rq_* left $return_pin_span] \
  [list g*_rt_* left $return_pin_span] \
  [list rd* top {0.0 1.0}] \
  [list fr* top {0.0 1.0}] \
  [list eg0_* right {0.5 1.0}] \
  [list eg1_* right {0.0 0.5}] \
  [list * left $control_pin_span]]

# Routing
set top_routing_layer M6

# Power grid
# Derived from the drop map in Second routes of the partitions, Power grid.
set strap_pitch 2.7
set strap_offset 0.3
set strap_width 0.12
set strap_spacing 0.072
set upper_strap_pitch 2.7
set macro_strap_width 0.216

# Placement
set place_density 0.65
set placed_utilization_ceiling 0.64

# Spare cells
# About one cell in a hundred is a spare, in clusters of at least four on
# tiles of 27 um, so that every logic cell has a cluster within 25 um. A
# tie cell drives at most twelve spare inputs. Spares take free sites up
# to 40 rows from their anchor. Logic that no tile's cluster reaches
# within 20 um gets a cluster of its own, which leaves 5 um for the
# buffers of later repairs.
set spare_areas {core}
set spare_share 0.01
set spare_cluster_minimum 4
set spare_tile_pitch 27.0
set spare_bin 1.08
set spare_bin_density 0.9
set spare_density_penalty 4.0
set spare_tie_fanout 12
set spare_search_rows 40
set spare_cover_distance 20.0
set spare_reach_limit 25.0

# Scan
set scan_chains 5
set max_chain_length 1100
set scan_band_width 2.7
set scan_enable_fanout 32
set synchronizer_pattern {}
