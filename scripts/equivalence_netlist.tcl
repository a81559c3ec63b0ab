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

# Remove the spare cells and their tie nets
# They have no function, and their flops would stand unmatched. Their
# dont_touch mark is lifted first, in this session only.
set spares 0
set spare_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] spare_*]
foreach name $spare_nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr spares
  }
}
foreach name $spare_nets {
  odb::dbNet_destroy [$block findNet $name]
}
puts "equivalence: $spares spare cells left out"

# Write without taps, which have no function
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(OUT)
puts "equivalence: netlist written without scan outputs"
