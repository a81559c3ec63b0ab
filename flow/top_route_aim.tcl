# Top partition clocks on the routed wires

source flow/top_backend_setup.tcl
read_db $build/9_route.odb
read_constraints
set_propagated_clock [all_clocks]
source flow/macro_clock.tcl
source flow/top_clock.tcl

# Time the ports against the extracted tree
# The loads that the constraints set are timed rightly only once the
# parasitics are read again after them.
source $::env(TIMING_HOOK)
read_parasitics $build/route.spef
set ::clock_tree_built 1
read_constraints
read_parasitics $build/route.spef
report_partition_clocks route_before_aim

# Aim the partition clocks on the extracted wires
# Only the changed clock nets are routed again, and the next stage
# repairs hold on a new extraction.
global_route -start_incremental
reaim_partition_clocks
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/route_aim.drc -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -verbose 1

# Write the layout for extraction
write_db $build/10_aim.odb
write_def $build/aim.def
