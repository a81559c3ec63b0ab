# Macro clock roots on the routed wires

source flow/backend_setup.tcl
read_db $build/9_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(TIMING_HOOK)
read_parasitics $build/route.spef

# Size the macro clock roots again
# The detailed routes of the long branch wires differ from the global
# routes that the branches were aimed on, and the lead of the return
# buffer clocks moved by up to 40 ps. The roots that change size are
# placed and routed again, and the next stage times the registers on a
# new extraction. A level aimed on one corner keeps its roots, because
# resizing them on the fast corner alone widened pb_group's slow spread.
source flow/macro_clock.tcl
set branches [macro_branches]
report_macro_clocks $branches route
if {[llength [aim_corners]] < 2} {
  puts "route roots: macro clock roots left as aimed on the [aim_corners] corner"
} else {
  global_route -start_incremental
  set resized [trim_macro_branches $branches]
  detailed_placement
  global_route -end_incremental
  puts "route roots: [llength $resized] macro clock roots resized"
  if {[llength $resized]} {
    detailed_route -output_drc $build/reports/route_roots.drc -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
      -verbose 1
  }
}

# Write the layout for extraction
write_db $build/10_roots.odb
write_def $build/roots.def
