# Top floorplan

source flow/top_setup.tcl

# Read design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition $partitions {
  read_lef $partition_dir($partition)/$partition.lef
}
read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level.func.sdc
check_constraints floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

# Find partitions
set groups {}
set reorder ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[regexp $group_pattern [$inst getName] -> group]} {
    dict set groups $group $inst
  } elseif {[$master getName] eq "pb_reorder"} {
    set reorder $inst
  } else {
    error "floorplan: [$inst getName] is no partition of this design"
  }
}
if {[dict size $groups] != 4 || $reorder eq ""} {
  error "floorplan: four groups and one pb_reorder expected"
}
proc master_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}
lassign [master_size [dict get $groups 0]] group_width group_height
lassign [master_size $reorder] reorder_width reorder_height
puts "floorplan: pb_group [format %.3f $group_width] x [format %.3f $group_height] um, pb_reorder [format %.3f $reorder_width] x [format %.3f $reorder_height] um"

# Size the spine for the wires that cross it
set tracks_per_um 0.0
foreach layer_name $spine_layers {
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [ord::dbu_to_microns [[$tech findLayer $layer_name] getPitch]]}]
}
set spine_needed [expr {$spine_wires / ($tracks_per_um * $spine_track_use)}]

# Size the die
# pb_reorder spans the height between the margins. The 2:1 outline then
# sets the width, and the west column takes what the partitions leave.
set row_height 0.27
set inner_height [expr {max($reorder_height, 2 * $group_height + $spine_needed)}]
set height [expr {ceil((2 * $margin + $inner_height) / $row_height - 1e-6) * $row_height}]
set width [expr {2 * $height}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $platform/openRoad/make_tracks.tcl
set spine [expr {$height - 2 * $margin - 2 * $group_height}]
puts "floorplan: die [format %.3f $width] x [format %.3f $height] um"
puts "floorplan: spine [format %.2f $spine] um for $spine_wires wires, [format %.2f $spine_needed] um needed at [format %.0f%% [expr {100 * $spine_track_use}]] of $spine_layers"
if {$spine < $spine_needed} {
  error "floorplan: the spine is too narrow"
}

# Snap a partition corner to the grid on which its pins stay on track
proc snap_down {x} {
  global partition_grid
  expr {floor($x / $partition_grid + 1e-6) * $partition_grid}
}
proc snap_up {x} {
  global partition_grid
  expr {ceil($x / $partition_grid - 1e-6) * $partition_grid}
}
proc place_partition {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s at %.3f %.3f to %.3f %.3f, %s" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $orientation]
}

# Place pb_reorder on the east edge
set reorder_x [snap_down [expr {$width - $east_margin - $reorder_width}]]
place_partition $reorder $reorder_x $margin R0

# Place the groups west of it
# The upper row is mirrored so that the pin edge of every group faces the
# spine. Groups 0 and 2 stand to the west, 1 and 3 to the east.
set east_x [snap_up [expr {$reorder_x - $channel - $group_width}]]
set west_x [snap_up [expr {$east_x - $channel - $group_width}]]

# Set each group's spine edge three quarters of an M6 pitch from the
# nearest M6 track in the spine. The router reached the groups' M5 pins
# over an M6 track that straddled the edge, and shorted each such wire to
# the group's closed M6.
set m6_pitch [ord::dbu_to_microns [[$tech findLayer M6] getPitch]]
set m6_offset [ord::dbu_to_microns [lindex [[$block findTrackGrid [$tech findLayer M6]] getGridY] 0]]
set upper_edge [expr {$height - $margin - $group_height}]
set upper_y [format %.3f [expr {floor(($upper_edge - $m6_offset + $m6_pitch / 4) / $m6_pitch) * $m6_pitch + $m6_offset - $m6_pitch / 4}]]
set lower_edge [expr {$margin + $group_height}]
set lower_y [format %.3f [expr {ceil(($lower_edge - $m6_offset - $m6_pitch / 4) / $m6_pitch) * $m6_pitch + $m6_offset + $m6_pitch / 4 - $group_height}]]
dict for {group inst} $groups {
  set x [expr {$group % 2 ? $east_x : $west_x}]
  if {$group < 2} {
    place_partition $inst $x $upper_y MX
  } else {
    place_partition $inst $x $lower_y R0
  }
}
set west_column $west_x
puts "floorplan: west column [format %.3f $west_column] um, channels [format %.3f [expr {$east_x - $west_x - $group_width}]] and [format %.3f [expr {$reorder_x - $east_x - $group_width}]] um"

# Find the channels beside the groups
# The channel next to pb_reorder carries the returns of groups 1 and 3
# from the spine to their pins on its west edge. Cells placed in it
# pulled spine nets into that channel and overflowed it, so the channels
# get no rows.
set die [$block getDieArea]
set reorder_box [$reorder getBBox]
set channels {}
foreach {west east} {0 1 2 3} {
  set west_box [[dict get $groups $west] getBBox]
  set east_box [[dict get $groups $east] getBBox]
  if {$west < 2} {
    set bottom [$west_box yMin]
    set top [$die yMax]
  } else {
    set bottom [$die yMin]
    set top [$west_box yMax]
  }
  lappend channels [list [$west_box xMax] $bottom [$east_box xMin] $top]
  lappend channels [list [$east_box xMax] $bottom [$reorder_box xMin] $top]
}

# Collect ports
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

# Find the ports that connect straight to some pins of a partition
proc ports_of {inst patterns} {
  set names {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        foreach bterm [$net getBTerms] {
          lappend names [$bterm getName]
        }
      }
    }
  }
  lsort -dictionary -unique $names
}

# Keep the pins of a release
# A respin keeps the slice's pins where the frozen list puts them, so that
# the chip's routing to the slice stays valid. Without the list the pins
# are placed from the partitions and the netlist as below.
if {[file exists flow/pb_top/pins.tcl]} {
  source flow/pb_top/pins.tcl
  set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}
      ? [continue] : [$bterm getName]}
  }]
  if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports have no place in flow/pb_top/pins.tcl, [lrange $unplaced 0 4]"
  }
} else {
  # Place the write lanes on the west edge
  set write_pins [ports_matching wr*]
  set_io_pin_constraint -pin_names $write_pins -region "left:*"

  # Face pb_reorder's own pins
  # Each egress, read request and freed address port takes the place of
  # the pin of pb_reorder that has its name, on the die edge across the
  # margin, so that its wire and port buffer stay on one track. Ports
  # placed in order over the whole edge fanned out from the pins' spans and
  # overflowed the vertical tracks of the east margin.
  proc face_partition_pins {inst patterns side} {
    global block
    set die [$block getDieArea]
    set placed {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} continue
      foreach pattern $patterns {
        if {![string match $pattern $name]} continue
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {$side eq "right"} {
          set location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$box yCenter]]]
        } else {
          set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$die yMax]]]
        }
        place_pin -pin_name $name -layer [$layer getName] -location $location -force_to_die_boundary
        lappend placed $name
      }
    }
    return $placed
  }
  set east_pins [face_partition_pins $reorder {eg0_* eg1_*} right]
  set north_pins [face_partition_pins $reorder {rd* fr*} top]

  # Place the scan ports of pb_reorder below the channel beside it
  # Its scan pins sit low on its west edge, which faces that channel.
  set reorder_scan_pins [ports_of $reorder {scan_in* scan_out*}]
  set reorder_box [$reorder getBBox]
  set channel_west [ord::dbu_to_microns [[[dict get $groups 3] getBBox] xMax]]
  set_io_pin_constraint -pin_names $reorder_scan_pins \
    -region [format "bottom:%.3f-%.3f" [expr {$channel_west + 0.5}] [expr {[ord::dbu_to_microns [$reorder_box xMin]] - 0.5}]]

  # Place each group's scan ports below its column
  set placed [concat $write_pins $east_pins $north_pins $reorder_scan_pins]
  foreach inst [dict values $groups] {
    set box [$inst getBBox]
    set pins [ports_of $inst {scan_in* scan_out*}]
    set_io_pin_constraint -pin_names $pins \
      -region [format "bottom:%.3f-%.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    set placed [concat $placed $pins]
  }

  # Place the register port below the register block
  set region_width [expr {[lindex $register_block_share 0] * $west_column}]
  set register_pins [ports_matching s_axi_* axi_phase axi_rst_n]
  set_io_pin_constraint -pin_names $register_pins -region [format "bottom:%.3f-%.3f" $margin $region_width]

  # Place the rest below the west column
  # The clock, rst_n, scan enable and the top's own chains leave through the
  # south edge of the west column, east of the register port.
  set placed [concat $placed $register_pins]
  set south_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
      lappend south_pins [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.3f-%.3f" $region_width $west_column]
  place_pins -hor_layers M4 -ver_layers M5
}
puts "floorplan: [llength [$block getBTerms]] pins placed"

# Cut rows at the keep-outs and add taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# Remove the rows in the channels with their taps
proc in_channel {box} {
  global channels
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [in_channel [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}
set removed 0
foreach row [$block getRows] {
  if {[in_channel [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed rows removed from the channels"

# Measure utilization
# Flops count at the area of their scan twin, which replaces them next.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area [row_area $block]
puts "floorplan: cell area [format %.1f $cell_area] um2 with scan flops, [format %.1f%% [expr {100.0 * $cell_area / $row_area}]] of [format %.1f $row_area] um2 of rows"

write_db $build/1_floorplan.odb
