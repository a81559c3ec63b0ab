# Repair on the routed wires

source flow/backend_setup.tcl
read_db $build/10_roots.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(TIMING_HOOK)
read_parasitics $build/roots.spef
source flow/port_buffers.tcl
source flow/output_budgets.tcl

# Read the output budgets as sign-off does
restate_output_budgets slow fast

# Repair setup and hold on the extracted wires
# The estimates of global routing leave some ends short, most of all on
# long wires through the crowded strip beside pb_reorder's west column,
# where one input path lost 80 ps to detailed routing. Slew is repaired
# with scan_en free, because the case analysis that holds it low in the
# functional constraints hides the slews of its tree, and sign-off found
# 0.33 ns there against 0.32 ns. The cells that the repairs add are routed
# in a second, incremental pass.
global_route -start_incremental
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin {*}$hold_guard_routed
puts "route repair: [buffers_to_pins 5.0] input buffers moved to their pins"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/route_repair.drc -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -verbose 1

# Check antennas and routing
set antenna_violations [check_antennas -report_file $build/reports/route.antenna]
puts "route repair: $antenna_violations antenna violations"
set route_violations [llength [regexp -all -inline {violation type} [read [open $build/reports/route_repair.drc]]]]
puts "route repair: $route_violations routing violations"

# Write the repaired layout
write_db $build/11_repair.odb
write_def $build/repair.def
