# pb_top settings

# Synthesis
# The partitions are hardened apart and stand here as black boxes.
set macros {}
set blackboxes {pb_group pb_reorder}
