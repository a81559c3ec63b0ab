# Fill and final views

source flow/backend_setup.tcl
read_db $build/11_repair.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Fill the rows
# Decap cells stay out, because added after routing they can break the
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Check the routing after fill
drt::check_drc -output_file $build/reports/finish.drc
set drc_count [llength [regexp -all -inline {violation type} [read [open $build/reports/finish.drc]]]]
puts "finish: $drc_count routing violations after fill"

# Check that no net shares an instance's name
# Verilog readers refuse a wire and a cell of one name.
set shared {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    lappend shared [$net getName]
  }
}
if {[llength $shared]} {
  error "finish: [llength $shared] nets share an instance's name, [lrange $shared 0 4]"
}

# Write the final views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build/final.v
