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

# Frame the core
# The outline is frozen, because the top is floorplanned on this
# partition's abstract. The core leaves one row free at the south and north
# edges, so that the rails there and the vias on them stay inside the die.
set row_height 0.27
set rows [expr {round($core_height / $row_height)}]
set height [expr {$rows * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $height" \
  -core_area "0 $row_height $die_width [expr {$height - $row_height}]"
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $height] um"

# Space each bank on the strap grid
# The rows beside the tag macro end at its keep-out, and a rail that ends
# far from its first strap drops most of the block's voltage at the clock
# buffers placed there. So the gap between a bank's macros is chosen within
# its range to put that keep-out edge just short of a strap pair.
set bank_width 0.0
foreach inst $bank0 {
  set bank_width [expr {$bank_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set pair_width [expr {2 * $strap_width + $strap_spacing}]
proc bank_gap {edge direction} {
  global strap_offset strap_width strap_pitch pair_width bank_gap_range
  lassign $bank_gap_range shortest longest
  set margin 0.15
  set best {}
  for {set k 0} {$k * $strap_pitch < 200} {incr k} {
    set pair_start [expr {$strap_offset - $strap_width / 2 + $k * $strap_pitch}]
    if {$direction > 0} {
      set gap [expr {($pair_start - $margin - $edge) / 2}]
    } else {
      set gap [expr {($edge - $pair_start - $pair_width - $margin) / 2}]
    }
    set gap [expr {floor($gap / 0.054) * 0.054}]
    if {$gap >= $shortest && $gap <= $longest && ($best eq "" || $gap > $best)} {
      set best $gap
    }
  }
  if {$best eq ""} {
    error "floorplan: no gap within $bank_gap_range puts a bank's keep-out before a strap pair"
  }
  return $best
}
set gap0 [bank_gap [expr {$bank_width + $macro_halo}] 1]
set gap1 [bank_gap [expr {$die_width - $bank_width - $macro_halo}] -1]
puts "floorplan: macro gaps of [format %.3f $gap0] um in bank 0 and [format %.3f $gap1] um in bank 1"

# Place bank 0 at the west end, pins facing east
set x 0.0
foreach inst $bank0 {
  place_macro -macro_name [$inst getName] -location "$x $row_height" -orientation MY
  $inst setPlacementStatus FIRM
  set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $gap0}]
}

# Place bank 1 at the east end, pins facing west
set x $die_width
foreach inst $bank1 {
  set x [expr {$x - [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  place_macro -macro_name [$inst getName] -location "$x $row_height" -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x - $gap1}]
}

# Place the pins where the top expects them
# The top is floorplanned on this partition's abstract, so the pins come
# from the list frozen from the first routed layout.
source flow/pb_group/pins.tcl
