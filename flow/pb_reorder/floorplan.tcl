# pb_reorder macros and pins

# Find return buffer macros
# They are listed group by group in the order of the settings, and by
# word within a group.
set macro_names {}
foreach group $group_order {
  set words {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp $group_pattern $name -> macro_group] || ![regexp $word_pattern $name -> word]} {
      error "macro $name names no group or word"
    }
    if {$macro_group == $group} {
      dict set words $word $name
    }
  }
  foreach word [lsort -integer [dict keys $words]] {
    lappend macro_names [dict get $words $word]
  }
}
set macro_count [llength $macro_names]

# Lay out the columns
# The regfiles face west, where the returns arrive, so that each return
# meets its write pins first and only the read side crosses the columns
# toward the head selection and egress logic in the east. Rows west of the
# first column take the port buffers of the returns, and each channel
# between columns has rows for the clock leaves of the column east of it.
# The column pitch is a whole number of strap pitches and each channel is
# centred on a strap pair, so that the short rows of a channel have a
# strap of their own.
set row_height 0.27
set site_width 0.054
set rows [expr {round($core_height / $row_height)}]
set height [expr {$rows * $row_height}]
set master [[$block findInst [lindex $macro_names 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set column_pitch [expr {ceil(($macro_width + 2 * $macro_halo + $channel_width) / $strap_pitch) * $strap_pitch}]
set channel [expr {$column_pitch - $macro_width - 2 * $macro_halo}]
set pair_centre [expr {$strap_offset + ($strap_width + $strap_spacing) / 2}]
set reach [expr {$return_strip_width + 2 * $macro_halo + $macro_width + $channel / 2 - $pair_centre}]
set first_centre [expr {$pair_centre + ceil($reach / $strap_pitch) * $strap_pitch}]
set first_column [expr {round(($first_centre - $channel / 2 - $macro_halo - $macro_width) / $site_width) * $site_width}]
set logic_edge [expr {$first_column + ($return_buffer_columns - 1) * $column_pitch + $macro_width + $macro_halo}]
if {$logic_edge > $die_width} {
  error "floorplan: the columns end at [format %.3f $logic_edge] um, beyond the die"
}
set stack_pitch [expr {$macro_height + 2 * $macro_halo}]
set stack [expr {int(ceil(double($macro_count) / $return_buffer_columns))}]
set stack_height [expr {$stack * $stack_pitch - 2 * $macro_halo}]
set bottom [expr {round(($height - $stack_height) / 2 / $row_height) * $row_height}]
puts "floorplan: columns at [format %.3f $first_column] um and every [format %.3f $column_pitch] um, channels of [format %.3f $channel] um"
puts "floorplan: [format %.3f [expr {$die_width - $logic_edge}]] um of rows east of the columns"

# Frame the core
# The core leaves one row free at the south and north edges, so that the
# rails there and the vias on them stay inside the die.
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $height" \
  -core_area "0 $row_height $die_width [expr {$height - $row_height}]"
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $height] um"

# Place the return buffers row by row from the north, pins facing west
for {set i 0} {$i < $macro_count} {incr i} {
  set column [expr {$i % $return_buffer_columns}]
  set level [expr {$stack - 1 - $i / $return_buffer_columns}]
  set x [expr {$first_column + $column * $column_pitch}]
  set y [expr {$bottom + $level * $stack_pitch}]
  set name [lindex $macro_names $i]
  place_macro -macro_name $name -location "$x $y" -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
}

# Place the pins where the top expects them
# The top is floorplanned on this partition's abstract, so the pins come
# from the list frozen from the first routed layout.
source flow/pb_reorder/pins.tcl
