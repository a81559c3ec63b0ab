# pb_group settings

# Synthesis
set macros {fakeram_256x128 fakeram7_256x32}
set blackboxes {}

# Floorplan
set die_width 132.246
set core_height 90.0
set target_utilization 0.56
set macro_halo 1.5
set macro_pins_face middle
set tap_distance 25
set bank_pattern {bank\D*(\d)}
set bank_gap_range {2.5 3.7}

# Pins on the spine edge, as shares of its length from the west end
set write_pin_span {0.0 0.60}
set control_pin_span {0.60 0.68}
set return_pin_span {0.68 1.0}

# Pin rules of the check, first match wins
set pin_rules [list \
  [list wr_credit top $control_pin_span] \
  [list wr* top $write_pin_span] \
  [list rq_* top $return_pin_span] \
  [list rt_* top $return_pin_span] \
  [list * top $control_pin_span]]

# Routing
set top_routing_layer M6

# Power grid
# The pins on the spine edge are frozen between the M5 straps that reach
# it, so those keep the pitch and offset on which the pins were placed.
set strap_pitch 5.4
set strap_offset 0.3
set strap_width 0.12
set strap_spacing 0.072
set upper_strap_pitch 5.4
set macro_strap_width 0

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
set scan_chains 4
set max_chain_length 1100
set scan_band_width 2.7
set scan_enable_fanout 32
set synchronizer_pattern {}
