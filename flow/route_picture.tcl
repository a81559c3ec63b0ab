# Routed layout picture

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

# Show the signal layers over the cells, without fill
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Save the whole die, 1200 pixels along its longer side
set die [[ord::get_db_block] getDieArea]
set area [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $corner}]
set width [expr {int(1200.0 * [$die dx] / max([$die dx], [$die dy]))}]
save_image -area $area -width $width $::env(IMAGE)
