# pb_reorder settings

# Synthesis
set macros {fakeregfile_64x64}
set blackboxes {}

# Floorplan
set core_height 235.0
set target_utilization 0.56
set macro_halo 1.5
set macro_pins_face east
set tap_distance 25
set return_buffer_columns 3
set group_pattern {g_group\D*(\d)}
set word_pattern {g_word\D*(\d)}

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
set strap_pitch 5.4

# Placement
set place_density 0.65
set placed_utilization_ceiling 0.64

# Scan
set scan_chains 5
set max_chain_length 1100
set scan_band_width 2.7
set scan_enable_fanout 32
set synchronizer_pattern {}
