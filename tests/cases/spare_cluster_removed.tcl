# Layout with one spare cluster removed

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find the cluster nearest the point
lassign $::env(POINT) point_x point_y
set point_x [ord::microns_to_dbu $point_x]
set point_y [ord::microns_to_dbu $point_y]
set nearest ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  set distance [expr {hypot([$box xCenter] - $point_x, [$box yCenter] - $point_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $cluster [$box xCenter] [$box yCenter]]
  }
}
if {$nearest eq ""} {
  error "spare cluster removed: $::env(DATABASE) has no spare cells"
}
lassign $nearest distance cluster x y

# Remove its cells and tie nets
# Their dont_touch mark is cleared first, because the database refuses to
# destroy a dont_touch object.
set nets [lmap net [$block getNets] {expr {[string match spare_${cluster}_* [$net getName]] ? $net : [continue]}}]
set cells [lmap inst [$block getInsts] {expr {[string match spare_${cluster}_* [$inst getName]] ? $inst : [continue]}}]
foreach object [concat $nets $cells] {
  $object setDoNotTouch 0
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts [format "spare cluster removed: cluster %s at (%.1f, %.1f), %d cells and %d tie nets" \
  $cluster [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $cells] [llength $nets]]
write_db $::env(OUT)
