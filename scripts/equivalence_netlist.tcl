# Netlist for the equivalence check

set build $::env(BUILD_DIR)
read_db $build/6_place.odb
set block [ord::get_db_block]

# Remove the scan outputs
# The RTL ties them low, while the netlist drives them from the chains.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Write without taps, which have no function
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(OUT)
puts "equivalence: netlist written without scan outputs"
