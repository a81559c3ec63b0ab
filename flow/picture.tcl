# Layout picture

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/$level/settings.tcl

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Show cells and macros without the grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
# Save the whole die, 1200 pixels along its longer side
# The offscreen view has no size of its own, so the area is given.
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
set width [expr {int(1200.0 * [$die dx] / max([$die dx], [$die dy]))}]
save_image -area $area -width $width $::env(IMAGE)
