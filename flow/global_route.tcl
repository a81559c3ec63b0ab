# Global route

source flow/backend_setup.tcl
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route globally
# The router writes the congestion report only where edges overflow.
file delete $build/reports/global_route.congestion
global_route -congestion_report_file $build/reports/global_route.congestion -allow_congestion -verbose
set overflow 0
if {[file exists $build/reports/global_route.congestion]} {
  set overflow [llength [regexp -all -inline {violation type} [read [open $build/reports/global_route.congestion]]]]
}
puts "global route: $overflow congested edges"

# Aim the macro clock branches again on the global routes
# The routes of the long branch wires are slower than the estimate at
# placement, most of all on the fast corner.
source flow/macro_clock.tcl
set branches [macro_branches]
estimate_parasitics -global_routing
global_route -start_incremental
aim_macro_branches $branches {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -end_incremental

# Check antennas on the global routes
# The kit's technology LEF holds no antenna rules, so there is nothing for
# a diode repair to act on, and ASAP7 has no diode cell.
check_antennas -report_file $build/reports/global_route.antenna

# Repair timing on the global routes
# Changed nets are routed again at the end of the incremental session.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_guard_routed
detailed_placement
global_route -end_incremental

# Report
estimate_parasitics -global_routing
report_macro_clocks $branches global_route
report_stage global_route
check_placement -verbose

write_db $build/8_global_route.odb
