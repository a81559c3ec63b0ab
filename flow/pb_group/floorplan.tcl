# pb_group macros and pins

# Find bank macros
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp $bank_pattern [$inst getName] -> bank]} {
    error "macro [$inst getName] names no bank"
  }
  dict lappend banks $bank [$inst getName]
}

# Order each bank from the die edge
# The data macros stand at the edge and the tag macro beside the logic,
# where the space above it joins the logic area.
proc bank_order {names} {
  global block
  set data {}
  set tag {}
  foreach name [lsort -dictionary $names] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend data $inst
    } else {
      lappend tag $inst
    }
  }
  if {[llength $data] != 2 || [llength $tag] != 1} {
    error "a bank needs two data macros and one tag macro"
  }
  concat $data $tag
}
set bank0 [bank_order [dict get $banks 0]]
set bank1 [bank_order [dict get $banks 1]]

# Measure the keep-outs
# Neighbouring macros stand two halos apart, so that their keep-outs meet
# without overlap and the gap between them stays free for their pins.
set row_height 0.27
set site_width 0.054
set rows [expr {round($core_height / $row_height)}]
set height [expr {$rows * $row_height}]
set keepout_area 0.0
set offset 0.0
foreach inst $bank0 {
  set master [$inst getMaster]
  set macro_width [ord::dbu_to_microns [$master getWidth]]
  set macro_height [ord::dbu_to_microns [$master getHeight]]
  set left [expr {$offset == 0.0 ? 0.0 : $macro_halo}]
  set keepout_area [expr {$keepout_area + 2 * ($left + $macro_width + $macro_halo) * ($macro_height + $macro_halo)}]
  set offset [expr {$offset + $macro_width + 2 * $macro_halo}]
}

# Size the core for the target utilization
set width [expr {($cell_area / $target_utilization + $keepout_area) / $height}]
set width [expr {ceil($width / $site_width) * $site_width}]
puts "floorplan: core [format %.3f $width] x [format %.3f $height] um"
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $platform/openRoad/make_tracks.tcl

# Place bank 0 at the west end, pins facing east
set x 0.0
foreach inst $bank0 {
  place_macro -macro_name [$inst getName] -location "$x 0" -orientation MY
  $inst setPlacementStatus FIRM
  set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 2 * $macro_halo}]
}

# Place bank 1 at the east end, pins facing west
set x $width
foreach inst $bank1 {
  set x [expr {$x - [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  place_macro -macro_name [$inst getName] -location "$x 0" -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x - 2 * $macro_halo}]
}

# Collect pins
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
proc interleave {first second} {
  set bits {}
  foreach a $first b $second {
    lappend bits $a $b
  }
  return $bits
}
set write_pins [concat \
  [bus_bits wr_valid 2] [bus_bits wr_inject 2] wr0_bank wr1_bank \
  [interleave [bus_bits wr0_row 8] [bus_bits wr1_row 8]] \
  [interleave [bus_bits wr0_tag 22] [bus_bits wr1_tag 22]] \
  [interleave [bus_bits wr0_data 256] [bus_bits wr1_data 256]]]
set return_pins [concat \
  rq_valid rq_bank [bus_bits rq_row 8] [bus_bits rq_addr 11] [bus_bits rq_slot 6] rq_credit \
  rt_valid [bus_bits rt_slot 6] [bus_bits rt_addr 11] rt_corrected rt_uncorrectable \
  [bus_bits rt_tag 22] [bus_bits rt_data 256]]
set control_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $write_pins && $name ni $return_pins} {
    lappend control_pins $name
  }
}

# Place pins on the spine edge
# Write pins sit at the west end beside the spine registers, and the read
# requests and returns at the east end, nearest pb_reorder.
proc edge_span {span} {
  global width
  format "top:%.3f-%.3f" [expr {[lindex $span 0] * $width}] [expr {[lindex $span 1] * $width}]
}
set_io_pin_constraint -pin_names $write_pins -region [edge_span $write_pin_span]
set_io_pin_constraint -pin_names $write_pins -group -order
set_io_pin_constraint -pin_names $control_pins -region [edge_span $control_pin_span]
set_io_pin_constraint -pin_names $return_pins -region [edge_span $return_pin_span]
set_io_pin_constraint -pin_names $return_pins -group -order
place_pins -hor_layers M4 -ver_layers $pin_layer
