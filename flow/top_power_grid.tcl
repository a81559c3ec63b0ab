# Top power grid

source flow/top_setup.tcl
read_db $build/2_scan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the bump array
# The array is centred on the die, and a site holds VDD where the sum of
# its column and row is even.
proc bump_origin {length} {
  global bump_pitch bump_size
  set sites [expr {int(floor(($length - $bump_size) / $bump_pitch)) + 1}]
  list $sites [expr {($length - ($sites - 1) * $bump_pitch) / 2}]
}
lassign [bump_origin $width] columns x_origin
lassign [bump_origin $height] rows y_origin

# Find the offset of the first strap of a mesh layer
# Each column or row of bumps has a VDD strap a quarter of the mesh pitch
# before it and a VSS strap a quarter after it.
proc mesh_offset {origin strap_width} {
  global mesh_pitch
  set offset [expr {$origin - $mesh_pitch / 4 - $strap_width / 2}]
  expr {$offset - floor($offset / $mesh_pitch) * $mesh_pitch}
}

# Rails, straps and mesh over the top's rows
# M5 straps stand over the top's own rows only and join the M8 mesh
# through stacked vias. The top draws no M6 straps, so the spine's
# horizontal tracks stay free for signals.
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $y_origin $mesh_width] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [mesh_offset $x_origin $mesh_width] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Vias above M5
# The router's default via arrays break the cut spacing on V6 and V8, so
# these stacks take the cut pitches that passed the kit's rules.
# Each M5 to M8 stack leaves an M6 pad as tall as its rows of cuts, and
# across the whole 1.6 um strap that pad broke the kit's 0.64 um maximum
# width of M6. Six rows at this pitch make it 0.544 um, a width of the
# layer's table.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.098 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins
# Sign-off attaches a partition's current to its abstract at the two ends
# and the middle of every M6 supply pin, and a 0.288 um pin drops 1.3 ohm/um
# on its way to the nearest join. The M7 straps of the two supplies
# therefore alternate at half the join pitch across each partition, from a
# VDD strap at its west edge to a VSS strap at its east edge, so that no
# point of a pin lies more than half a join pitch from a join of its net.
set join_pitch 5.4
set join_width 0.544

# Find the partitions
set partition_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $partition_masters} {
    lappend partition_masters [$master getName]
  }
}

# Join each partition's pins across their whole span
# The pitch is rounded so that its half stays on the manufacturing grid.
foreach master_name $partition_masters {
  set master [[ord::get_db] findMaster $master_name]
  set x_min [$master getWidth]
  set x_max 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set x_min [expr {min($x_min, [$box xMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
      }
    }
  }
  set span [expr {[ord::dbu_to_microns [expr {$x_max - $x_min}]] - $join_width}]
  set pitch [expr {$span / (ceil($span / $join_pitch - 0.5) + 0.5)}]
  set pitch [expr {floor($pitch / 0.004) * 0.004}]
  define_pdn_grid -name $master_name -macro -cells $master_name -voltage_domains CORE
  add_pdn_stripe -grid $master_name -layer M7 -width $join_width -spacing [expr {$pitch / 2 - $join_width}] \
    -pitch $pitch -offset [ord::dbu_to_microns $x_min] -starts_with POWER
  add_pdn_connect -grid $master_name -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $master_name -layers {M7 M8}
  puts "power grid: $master_name joins every [format %.3f [expr {$pitch / 2}]] um"
}

# Keep the M5 straps clear of the groups' pin edges
# Ungoverned, the straps of one supply ran to 0.1 um from the upper
# groups' pins, and each pin under a strap could leave only over the
# group's closed layers. Blockages over the halo along each spine edge
# hold the straps back while the grid is built. A wider band left the
# rows next to it without straps, and their rails dropped 7%.
set bands {}
foreach inst [$block getInsts] {
  if {![regexp $group_pattern [$inst getName]]} continue
  set box [$inst getBBox]
  set band [ord::microns_to_dbu $partition_halo]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMin] - $band}]
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + $band}]
  }
  lappend bands [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] [$box xMin] $y0 [$box xMax] $y1]
}

pdngen

foreach band $bands {
  odb::dbObstruction_destroy $band
}

# Move ports off the M5 straps
# The straps over the top's rows reach the south and north edges, and a
# port on M5 on or beside one could not be reached without a short. Such
# a port moves along its edge to the nearest free track two pitches clear
# of every strap.
set layer [[ord::get_db_tech] findLayer M5]
set pitch [$layer getPitch]
set origin [lindex [[$block findTrackGrid $layer] getGridX] 0]
set die_box [$block getDieArea]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box yMin] <= [$die_box yMin] + 1000 || [$box yMax] >= [$die_box yMax] - 1000} {
        lappend straps [list [expr {[$box xMin] - 2 * $pitch}] [expr {[$box xMax] + 2 * $pitch}]]
      }
    }
  }
}
proc on_strap {x} {
  global straps
  foreach span $straps {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        dict set taken [$box xCenter] 1
      }
    }
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    if {[$box getTechLayer] ne $layer || ![on_strap [$box xCenter]]} continue
    set home [expr {$origin + round(double([$box xCenter] - $origin) / $pitch) * $pitch}]
    for {set step 1} {$step < 400} {incr step} {
      set x [expr {$home + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
      if {![on_strap $x] && ![dict exists $taken $x] && $x > [$die_box xMin] && $x < [$die_box xMax]} break
    }
    set half [expr {([$box xMax] - [$box xMin]) / 2}]
    set edges [list [$box yMin] [$box yMax]]
    dict unset taken [$box xCenter]
    dict set taken $x 1
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [lindex $edges 0] [expr {$x + $half}] [lindex $edges 1]
    $bpin setPlacementStatus PLACED
    incr moved
  }
}
puts "power grid: $moved ports moved off the M5 straps"

# Record the bump feed points
# Sign-off feeds each rail at points on the M9 straps under its bumps,
# three along every strap that passes under a bump.
set points {VDD {} VSS {}}
set half [ord::microns_to_dbu [expr {$bump_size / 2}]]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
  set straps [lsort -unique $straps]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {(($column + $row) % 2 == 0) != ($net_name eq "VDD")} continue
      set x [ord::microns_to_dbu [expr {$x_origin + $column * $bump_pitch}]]
      set y [expr {$y_origin + $row * $bump_pitch}]
      set found 0
      foreach strap $straps {
        lassign $strap low high
        set centre [expr {($low + $high) / 2}]
        if {$centre < $x - $half || $centre > $x + $half} continue
        foreach step {-1 0 1} {
          dict lappend points $net_name [list [ord::dbu_to_microns $centre] [expr {$y + $step * $bump_size / 4}]]
        }
        set found 1
      }
      if {!$found} {
        error "power grid: no $net_name strap under the bump at column $column, row $row"
      }
    }
  }
}
set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
  set entries [lmap point [dict get $points $net_name] {format {["M9", %.3f, %.3f]} {*}$point}]
  puts $sources "sources.$net_name = \[\n  [join $entries ",\n  "]\n\]"
}
close $sources
puts "power grid: $columns x $rows bumps at [format %.1f $bump_pitch] um from [format %.2f $x_origin] [format %.2f $y_origin] um, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points"

# Check every supply pin
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {[incr open] <= 10} {
        puts "power grid: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open} {
  error "power grid: $open supply pins are unconnected"
}

# Check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "power grid: every supply pin reaches VDD or VSS"

write_db $build/3_power.odb
