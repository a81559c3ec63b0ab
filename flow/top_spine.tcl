# Spine congestion map

# Map the horizontal route guides across the spine
# Each cut is a vertical line through the spine, every 20 um. Its demand
# is the number of horizontal route guides that cross it on a layer, and
# its capacity the layer's tracks over the spine's height. The share of
# the fullest cut on M4 or M6 is returned.
proc map_spine {guide_file map_file} {
  global group_pattern
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp $group_pattern [$inst getName] -> group]} {
      dict set groups $group [$inst getBBox]
    }
  }
  set spine_bottom [[dict get $groups 2] yMax]
  set spine_top [[dict get $groups 0] yMin]
  set spine_west [[dict get $groups 2] xMin]
  set spine_east [[dict get $groups 3] xMax]
  set cut_step [ord::microns_to_dbu 20]
  set cuts {}
  for {set x [expr {$spine_west + $cut_step / 2}]} {$x < $spine_east} {incr x $cut_step} {
    lappend cuts $x
  }

  set horizontal_layers {M2 M4 M6}
  set demand {}
  set guides [open $guide_file]
  while {[gets $guides line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line x0 y0 x1 y1 layer_name
    if {$layer_name ni $horizontal_layers || $y1 <= $spine_bottom || $y0 >= $spine_top} continue
    foreach x $cuts {
      if {$x0 < $x && $x < $x1} {
        dict incr demand "$layer_name $x"
      }
    }
  }
  close $guides

  set spine_height [ord::dbu_to_microns [expr {$spine_top - $spine_bottom}]]
  set map [open $map_file w]
  puts $map [format "%-10s %s" "x um" [join [lmap layer_name $horizontal_layers {format %-16s $layer_name}] ""]]
  set fullest 0.0
  foreach x $cuts {
    set row [format "%-10.1f" [ord::dbu_to_microns $x]]
    foreach layer_name $horizontal_layers {
      set tracks [expr {int($spine_height / [ord::dbu_to_microns [[$tech findLayer $layer_name] getPitch]])}]
      set used [expr {[dict exists $demand "$layer_name $x"] ? [dict get $demand "$layer_name $x"] : 0}]
      set share [expr {100.0 * $used / $tracks}]
      if {$layer_name ne "M2"} {
        set fullest [expr {max($fullest, $share)}]
      }
      append row [format "%-16s" "$used/$tracks [format %.0f%% $share]"]
    }
    puts $map $row
  }
  close $map
  return $fullest
}
