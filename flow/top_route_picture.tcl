# Routed top picture

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/pb_top/settings.tcl

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set partition_root [expr {[info exists ::env(PARTITION_ROOT)] ? $::env(PARTITION_ROOT) : [file dirname $build]}]
foreach partition $partitions {
  read_lef $partition_root/$partition/$partition.lef
}
read_def $::env(DEF)

# Show the top's signal layers over its cells, without fill or grid
# The partitions show as their outlines, since their own layers are closed
# in the abstracts.
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

# Save the whole die, 2400 pixels wide
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
save_image -area $area -width 2400 $::env(IMAGE)
