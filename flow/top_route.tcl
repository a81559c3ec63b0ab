# Top detailed route

source flow/top_backend_setup.tcl
read_db $build/8_global_route.odb
read_constraints
set_propagated_clock [all_clocks]

# Route in detail
detailed_route -output_drc $build/reports/route.drc -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -verbose 1
set route_violations [llength [regexp -all -inline {violation type} [read [open $build/reports/route.drc]]]]
puts "route: $route_violations routing violations"

# Write the routed layout for extraction
write_db $build/9_route.odb
write_def $build/route.def
