# Frozen partition pins

set level $::env(LEVEL)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Write one placement for each signal pin
# The supply pins are left out, because the power grid makes them.
set out [open flow/$level/pins.tcl w]
puts $out "# $level pins"
puts $out ""
set source "the routed layout on which the top is floorplanned"
if {[info exists ::env(PINS_SOURCE)] && $::env(PINS_SOURCE) ne ""} {
  set source $::env(PINS_SOURCE)
}
puts $out "# Written by flow/freeze_pins.tcl from $source."
puts $out "# The floorplan places every signal pin from this list."
set count 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [ord::dbu_to_microns [$box xCenter]]
  set y [ord::dbu_to_microns [$box yCenter]]
  set width [ord::dbu_to_microns [$box getDX]]
  set height [ord::dbu_to_microns [$box getDY]]
  puts $out [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
    $name [[$box getTechLayer] getName] $x $y $width $height]
  incr count
}
close $out
puts "freeze pins: $count pins of $level in flow/$level/pins.tcl"
