# Top final report

source flow/top_backend_setup.tcl
read_db $build/final.odb
read_constraints
set_propagated_clock [all_clocks]
source flow/macro_clock.tcl
source flow/top_clock.tcl

# Read the extracted wires around the constraints
source $::env(TIMING_HOOK)
read_parasitics $::env(SPEF)
set ::clock_tree_built 1
read_constraints
read_parasitics $::env(SPEF)

# Report clocks, timing and cell mix
report_partition_clocks final
report_stage final
