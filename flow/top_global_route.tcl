# Top global route

source flow/top_backend_setup.tcl
read_db $build/7_cts.odb
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source flow/macro_clock.tcl
source flow/top_clock.tcl
source flow/top_spine.tcl

# Route globally
# The router writes the congestion report only where edges overflow.
file delete $build/reports/global_route.congestion
global_route -congestion_report_file $build/reports/global_route.congestion -allow_congestion -verbose
set overflow 0
if {[file exists $build/reports/global_route.congestion]} {
  set overflow [llength [regexp -all -inline {violation type} [read [open $build/reports/global_route.congestion]]]]
}
puts "global route: $overflow congested edges"

# Time the ports against the routed tree
# The port budgets are read again once the routes exist, so that their
# reference register is the one nearest the mean on these wires.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints

# Aim the partition clocks again on the global routes
# The routes of the trunk and the tree are slower than the estimate at
# placement.
report_partition_clocks global_route_before
global_route -start_incremental
aim_partition_clocks {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental

# Check antennas on the global routes
check_antennas -report_file $build/reports/global_route.antenna

# Repair timing on the global routes
# Changed nets are routed again at the end of the incremental session.
# Design rules are not repaired again here. On these routes that repair
# buffers every net into or over a partition against crosstalk, which no
# limit asks for, and it took 78,000 buffers and overflowed the spine.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -guide_file $build/reports/global_route.guide

# Map the spine
set fullest [map_spine $build/reports/global_route.guide $build/reports/global_route.spine]
puts "global route: spine cuts use at most [format %.0f%% $fullest] of the M4 and M6 tracks, see reports/global_route.spine"

# Report
estimate_parasitics -global_routing
report_partition_clocks global_route
report_stage global_route
check_placement -verbose

write_db $build/8_global_route.odb
