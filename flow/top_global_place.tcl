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

# Keep the short nets between partitions bare
# A buffer on a net between pb_reorder and a group beside it can only
# stand in the margin below pb_reorder or at the spine's east end, and
# repair chains that went back and forth between the two overflowed the
# channel mouths. Nets that join partition pins alone over less than the
# bare net span need no buffer.
set bare_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} continue
  set others 0
  set x0 {}
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr others
    }
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {!$others && [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]] < $bare_net_span} {
    lappend bare_nets [$net getName]
  }
}
set_dont_touch $bare_nets
puts "global_place: [llength $bare_nets] short nets between partitions left without buffers"

# Place around the fixed partitions
global_placement -timing_driven -routability_driven -density $place_density

# Check constraints
estimate_parasitics -placement
check_constraints global_place
report_stage global_place

write_db $build/4_global.odb
