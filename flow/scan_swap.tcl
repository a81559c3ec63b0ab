# Scan flop swap

source flow/setup.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Swap plain flops for scan flops
# The kit's scan flops have only QN, as the plain flops that synthesis
# chose, so the function stays as it was. Each SI takes its own QN until
# the chains are stitched, so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $output
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# Check that no plain flop is left
# Flops of the reset synchronizers have an asynchronous reset and no scan
# twin, and stay out of the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    error "flop [$inst getName] ($master) has no scan twin"
  }
}

write_db $build/2_scan.odb
