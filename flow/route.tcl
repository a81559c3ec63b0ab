# Detailed route

source flow/backend_setup.tcl
read_db $build/8_global_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route in detail
detailed_route -output_drc $build/reports/route.drc -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -verbose 1
write_db $build/9_route.odb

# Size the macro clock roots again on the extracted wires
# The detailed routes of the long branch wires differ from the global
# routes that the branches were aimed on, and the lead of the return
# buffer clocks moved by up to 40 ps. The roots that change size are
# placed and routed again before the repair below times the registers.
# A level aimed on one corner keeps its roots, because resizing them on
# the fast corner alone widened pb_group's slow spread.
source flow/macro_clock.tcl
set branches [macro_branches]
if {[llength [aim_corners]] < 2} {
  puts "route: macro clock roots left as aimed on the [aim_corners] corner"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/route.spef
  read_spef $build/route.spef
  global_route -start_incremental
  set resized [trim_macro_branches $branches]
  detailed_placement
  global_route -end_incremental
  puts "route: [llength $resized] macro clock roots resized"
  if {[llength $resized]} {
    detailed_route -output_drc $build/reports/route.drc -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
      -verbose 1
    write_db $build/9_route.odb
  }
}

source flow/port_buffers.tcl

# Repair setup and hold on the extracted wires
# The estimates of global routing leave some ends short, most of all on
# long wires through the crowded strip beside pb_reorder's west column,
# where one input path lost 80 ps to detailed routing. Slew is repaired
# with scan_en free, because the case analysis that holds it low in the
# functional constraints hides the slews of its tree, and sign-off found
# 0.33 ns there against 0.32 ns. The cells that the repairs add are routed
# in a second, incremental pass.
# Extraction refuses a layout with shorts, and the repair is then left
# out, so that the routed database still reaches the final views.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "route: hold repair left out, because extraction failed: $message"
} else {
  write_spef $build/route.spef
  read_spef $build/route.spef
  global_route -start_incremental
  repair_timing -setup
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_guard_routed
  puts "route: [buffers_to_pins 5.0] input buffers moved to their pins"
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/route.drc -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -verbose 1
  write_db $build/9_route.odb
}

# Check antennas on the routed wires
set antenna_violations [check_antennas -report_file $build/reports/route.antenna]
puts "route: $antenna_violations antenna violations"
set route_violations [llength [regexp -all -inline {violation type} [read [open $build/reports/route.drc]]]]
puts "route: $route_violations routing violations"

# Report timing on the extracted wires
if {![catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules}]} {
  write_spef $build/route.spef
  read_spef $build/route.spef
  report_macro_clocks $branches route
  report_stage route
}
