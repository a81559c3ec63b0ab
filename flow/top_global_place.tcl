# Top global placement

source flow/top_setup.tcl
read_db $build/3_power.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Top routes on M2 to M7
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

set block [ord::get_db_block]

# Fence the register block into the south-west corner
# The fence is drawn here rather than at the floorplan, because the scan
# swap replaces every flop by a new instance.
set west_column [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west_column [expr {min($west_column, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  }
}
lassign $register_block_share width_share height_share
set region_width [expr {$width_share * $west_column}]
set region_height [expr {$height_share * [ord::dbu_to_microns [[$block getDieArea] yMax]]}]
set region [odb::dbRegion_create $block register_block]
odb::dbBox_create $region 0 0 [ord::microns_to_dbu $region_width] [ord::microns_to_dbu $region_height]
set register_cells 0
foreach inst [$block getInsts] {
  if {[regexp $register_block_pattern [$inst getName]]} {
    $region addInst $inst
    incr register_cells
  }
}
puts "global_place: $register_cells register block cells fenced into [format %.1f $region_width] x [format %.1f $region_height] um"

# Place around the fixed partitions
global_placement -timing_driven -routability_driven -density $place_density

# Check constraints
estimate_parasitics -placement
check_constraints global_place
report_stage global_place

write_db $build/4_global.odb
