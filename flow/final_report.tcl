# Final report

source flow/backend_setup.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(TIMING_HOOK)
read_parasitics $::env(SPEF)

# Report timing, clocks and cell mix
source flow/macro_clock.tcl
report_macro_clocks [macro_branches] final
report_stage final
foreach corner {slow fast} {
  puts "final: $corner mean register clock arrival [format %.1f [mean_clock_arrival clk $corner]] ps"
  with_output_to_variable skew [list report_clock_skew -corner $corner]
  puts $skew
}
