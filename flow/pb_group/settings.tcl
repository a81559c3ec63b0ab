# pb_group settings

# Synthesis
set macros {fakeram_256x128 fakeram7_256x32}
set blackboxes {}

# Floorplan
set core_height 90.0
set target_utilization 0.56
set macro_halo 1.5
set macro_pins_face middle
set tap_distance 25
set bank_pattern {bank\D*(\d)}

# Pins on the spine edge, as shares of its length from the west end
set write_pin_span {0.0 0.60}
set control_pin_span {0.60 0.68}
set return_pin_span {0.68 1.0}
set pin_layer M5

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
set strap_pitch 5.4

# Placement
set place_density 0.65
set placed_utilization_ceiling 0.64

# Scan
set scan_chains 4
set max_chain_length 1100
set scan_band_width 2.7
set scan_enable_fanout 32
set synchronizer_pattern {}
