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
# Macros stand two halos apart, so that their keep-outs meet without
# overlap. The first column keeps one halo from the west edge, where the
# return pins need room to reach M5.
set row_height 0.27
set site_width 0.054
set rows [expr {round($core_height / $row_height)}]
set height [expr {$rows * $row_height}]
set master [[$block findInst [lindex $macro_names 0]] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
set column_pitch [expr {$macro_width + 2 * $macro_halo}]
set stack_pitch [expr {$macro_height + 2 * $macro_halo}]
set stack [expr {int(ceil(double($macro_count) / $return_buffer_columns))}]
set stack_height [expr {$stack * $stack_pitch - 2 * $macro_halo}]
set bottom [expr {round(($height - $stack_height) / 2 / $row_height) * $row_height}]
set keepout_area [expr {$macro_count * $column_pitch * $stack_pitch}]

# Size the core for the target utilization
set width [expr {($cell_area / $target_utilization + $keepout_area) / $height}]
set width [expr {ceil($width / $site_width) * $site_width}]
puts "floorplan: core [format %.3f $width] x [format %.3f $height] um"
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $platform/openRoad/make_tracks.tcl

# Place the return buffers row by row from the north, pins facing east
for {set i 0} {$i < $macro_count} {incr i} {
  set column [expr {$i % $return_buffer_columns}]
  set level [expr {$stack - 1 - $i / $return_buffer_columns}]
  set x [expr {$macro_halo + $column * $column_pitch}]
  set y [expr {$bottom + $level * $stack_pitch}]
  set name [lindex $macro_names $i]
  place_macro -macro_name $name -location "$x $y" -orientation MY
  [$block findInst $name] setPlacementStatus FIRM
}

# Collect pins
proc ports_matching {args} {
  global block
  set names {}
  foreach pattern $args {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  lsort -dictionary -unique $names
}

# Place the returns and requests of each group in a band of the west edge
set band_low [expr {[lindex $return_pin_span 0] * $height}]
set band_height [expr {([lindex $return_pin_span 1] - [lindex $return_pin_span 0]) * $height / [llength $group_order]}]
set band_top [expr {[lindex $return_pin_span 1] * $height}]
set placed {}
foreach group $group_order {
  set pins [concat [ports_matching g${group}_rq_*] [ports_matching g${group}_rt_valid g${group}_rt_slot* g${group}_rt_addr*] \
    [ports_matching g${group}_rt_corrected g${group}_rt_uncorrectable g${group}_rt_tag* g${group}_rt_data*]]
  set region [format "left:%.3f-%.3f" [expr {$band_top - $band_height}] $band_top]
  set_io_pin_constraint -pin_names $pins -region $region
  set_io_pin_constraint -pin_names $pins -group -order
  set band_top [expr {$band_top - $band_height}]
  set placed [concat $placed $pins]
}

# Place read requests and freed addresses on the north edge
set north_pins [ports_matching rd* fr*]
set_io_pin_constraint -pin_names $north_pins -region top:*

# Place egress on the east edge, lane 0 to the north
set lane0_pins [ports_matching eg0_*]
set lane1_pins [ports_matching eg1_*]
set_io_pin_constraint -pin_names $lane0_pins -region [format "right:%.3f-%.3f" [expr {$height / 2}] $height]
set_io_pin_constraint -pin_names $lane0_pins -group -order
set_io_pin_constraint -pin_names $lane1_pins -region [format "right:%.3f-%.3f" 0 [expr {$height / 2}]]
set_io_pin_constraint -pin_names $lane1_pins -group -order

# Place the rest on the west edge below the returns
set placed [concat $placed $north_pins $lane0_pins $lane1_pins]
set control_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    lappend control_pins [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $control_pins \
  -region [format "left:%.3f-%.3f" [expr {[lindex $control_pin_span 0] * $height}] [expr {[lindex $control_pin_span 1] * $height}]]

place_pins -hor_layers M4 -ver_layers M5
