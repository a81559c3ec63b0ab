# Input buffers at their pins

# Stand each input's buffer at its pin
# Repair moves or replaces the buffer of an input port, so that the port
# net can run tens of um into the block. The block's timing view then
# gives that wire as one lumped pin load, and the top's driver reads it
# faster than sign-off does on the real wire: pb_reorder's scan_in[3]
# drove a buffer 69.6 um away, and the top's view read 3.4 ps more hold
# on scan_in than flat timing; the top's own wr* inputs ran up to 52.7 um
# to theirs, and its view read 2.4 ps more hold on wr* than flat timing.
# Where an input's only load is a buffer
# more than the given distance from the pin, the buffer moves beside the
# pin, and detailed placement makes the spot legal.
proc buffers_to_pins {limit} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst isFixed]} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $pin_x) + abs($y - $pin_y) <= [ord::microns_to_dbu $limit]} continue
    set new_x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $pin_x - [$master getWidth] / 2))}]
    set new_y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $pin_y - [$master getHeight] / 2))}]
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}
