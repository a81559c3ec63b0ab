# Spare cells

source flow/spare_areas.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}
proc dbu {microns} {
  ord::microns_to_dbu $microns
}

# Sort the placed instances
# Blocks (macros, or partitions at the top) and placement blockages keep
# spares out with their halo. A database that already holds spares is
# refused, so that they are never counted as logic.
set logic {}
set obstacles {}
set halo [dbu [expr {[info exists partition_halo] ? $partition_halo : $macro_halo}]]
set type_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    error "spare cells: [$inst getName] is already in the database"
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  if {[physical_only_cell $master]} continue
  lappend logic [list [$box xCenter] [$box yCenter] \
    [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]]
  dict incr type_counts [$master getName]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spare cells: [llength $logic] logic cells, [llength $obstacles] blocks and blockages"

set areas [spare_area_boxes $block]

# Choose the spare types from the level's own logic
# Each kind takes the master that the logic uses most, at standard
# threshold. Flops are plain, so the scan chains never see them.
set kinds {
  nand2    {^NAND2x}
  nor2     {^NOR2x}
  inverter {^INVx}
  aoi      {^AOI\d+x}
  oai      {^OAI\d+x}
  xor      {^XN?OR2x}
  buffer   {^BUFx}
  flop     {^(SDFH|DFFHQN)x}
}
set kind_masters {}
set kind_weights {}
foreach {kind pattern} $kinds {
  set best ""
  set best_count 0
  set total 0
  dict for {name count} $type_counts {
    if {![regexp $pattern $name]} continue
    incr total $count
    regsub {_ASAP7_75t_\w+$} $name {_ASAP7_75t_R} spare
    regsub {^SDFH(x\d)} $spare {DFFHQN\1} spare
    set usable 1
    foreach dont_use $dont_use_cells {
      if {[string match $dont_use $spare]} {
        set usable 0
      }
    }
    if {$usable && $count > $best_count} {
      set best $spare
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "spare cells: the logic holds no usable $kind cell"
  }
  if {[$db findMaster $best] eq "NULL"} {
    error "spare cells: the kit has no $best"
  }
  dict set kind_masters $kind $best
  dict set kind_weights $kind $total
}

# Tile each area
# A tile holds one cluster, placed where it lies nearest to every logic
# cell of the tile, in a bin of low density on the rows and outside every
# keep-out. The tile pitch keeps the farthest logic cell within reach.
set pitch [dbu $spare_tile_pitch]
set bin [dbu $spare_bin]
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc inside_rows {x0 y0 x1 y1} {
  global row_spans row_height first_row
  set bottom [expr {[$first_row yMin] + (($y0 - [$first_row yMin] + $row_height - 1) / $row_height) * $row_height}]
  if {$bottom - $y0 >= $row_height} {
    return 0
  }
  for {set y $bottom} {$y + $row_height <= $y1} {incr y $row_height} {
    if {![dict exists $row_spans $y]} {
      return 0
    }
    set found 0
    foreach span [dict get $row_spans $y] {
      if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
        set found 1
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}
proc blocked {x0 y0 x1 y1} {
  global obstacles
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}
proc value_or_zero {values key} {
  expr {[dict exists $values $key] ? [dict get $values $key] : 0}
}
set anchors {}
foreach {area_name area} $areas {
  if {$area_name ni $spare_areas} continue
  lassign $area ax0 ay0 ax1 ay1
  set columns [expr {max(1, int(ceil(double($ax1 - $ax0) / $pitch)))}]
  set tile_rows [expr {max(1, int(ceil(double($ay1 - $ay0) / $pitch)))}]
  set tile_width [expr {($ax1 - $ax0) / $columns}]
  set tile_height [expr {($ay1 - $ay0) / $tile_rows}]

  # Sort the area's logic into tiles
  set tiles {}
  foreach cell $logic {
    lassign $cell x y
    if {$x < $ax0 || $x >= $ax1 || $y < $ay0 || $y >= $ay1} continue
    dict lappend tiles [list [expr {($x - $ax0) / $tile_width}] [expr {($y - $ay0) / $tile_height}]] $cell
  }

  foreach tile [lsort -dictionary [dict keys $tiles]] {
    lassign $tile column tile_row
    set tx0 [expr {$ax0 + $column * $tile_width}]
    set ty0 [expr {$ay0 + $tile_row * $tile_height}]
    set tx1 [expr {$tx0 + $tile_width}]
    set ty1 [expr {$ty0 + $tile_height}]

    # Bound the tile's logic and map its density
    set members [dict get $tiles $tile]
    lassign [lindex $members 0] lx0 ly0
    lassign [lindex $members 0] lx1 ly1
    set density {}
    foreach cell $members {
      lassign $cell x y area
      set lx0 [expr {min($lx0, $x)}]
      set ly0 [expr {min($ly0, $y)}]
      set lx1 [expr {max($lx1, $x)}]
      set ly1 [expr {max($ly1, $y)}]
      set key [list [expr {($x - $tx0) / $bin}] [expr {($y - $ty0) / $bin}]]
      dict set density $key [expr {[value_or_zero $density $key] + $area}]
    }

    # Score the free bins
    # The score is the distance to the farthest corner of the logic's
    # bounds, plus a penalty for a crowded bin that grows steeply above
    # the bin density limit.
    set best {}
    set bin_area [expr {[microns $bin] ** 2}]
    for {set bx $tx0} {$bx + $bin <= $tx1} {incr bx $bin} {
      for {set by $ty0} {$by + $bin <= $ty1} {incr by $bin} {
        if {[blocked $bx $by [expr {$bx + $bin}] [expr {$by + $bin}]]} continue
        if {![inside_rows $bx $by [expr {$bx + $bin}] [expr {$by + $bin}]]} continue
        set share [expr {[value_or_zero $density [list [expr {($bx - $tx0) / $bin}] [expr {($by - $ty0) / $bin}]]] / $bin_area}]
        set cx [expr {$bx + $bin / 2}]
        set cy [expr {$by + $bin / 2}]
        set reach 0.0
        foreach corner [list [list $lx0 $ly0] [list $lx0 $ly1] [list $lx1 $ly0] [list $lx1 $ly1]] {
          lassign $corner px py
          set reach [expr {max($reach, hypot($px - $cx, $py - $cy))}]
        }
        set score [expr {[microns [expr {round($reach)}]] + $spare_density_penalty * $share}]
        if {$share > $spare_bin_density} {
          set score [expr {$score + 10 * $spare_density_penalty}]
        }
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $bx $by]
        }
      }
    }
    if {$best eq ""} {
      puts "spare cells: no free bin in the tile at ([format %.1f [microns $tx0]], [format %.1f [microns $ty0]]) for its [llength $members] cells"
      continue
    }
    lappend anchors [list [expr {[lindex $best 1] + $bin / 2}] [expr {[lindex $best 2] + $bin / 2}]]
  }
}

set tiled [llength $anchors]

# Spread clusters along the margins
# The margins of the top hold the port buffers and the clock feed of
# pb_reorder, and most of their cells are added or moved after this stage
# (the feed and the hold buffers at the clock tree, the input buffers
# moved to their pins at routing). Their anchors therefore cover every
# row of the margin rather than the logic placed now. Walking along the
# margin, the first row site that no anchor reaches within the cover
# distance sets the next anchor on the margin's middle line, as far on as
# still reaches the sample before that site.
set cover [dbu $spare_cover_distance]
proc nearest_anchor {x y} {
  global anchors
  set nearest Inf
  foreach anchor $anchors {
    set nearest [expr {min($nearest, hypot([lindex $anchor 0] - $x, [lindex $anchor 1] - $y))}]
  }
  return $nearest
}
set site_step [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
foreach {area_name area} $areas {
  if {![info exists spare_margins] || $area_name ni $spare_margins} continue
  lassign $area ax0 ay0 ax1 ay1
  set horizontal [expr {$ax1 - $ax0 >= $ay1 - $ay0}]

  # Sample the sites of the margin's rows
  set sites {}
  dict for {row_y spans} $row_spans {
    if {$row_y < $ay0 || $row_y + $row_height > $ay1} continue
    set y [expr {$row_y + $row_height / 2}]
    foreach span $spans {
      lassign $span x0 x1
      for {set x [expr {max($x0, $ax0)}]} {$x < min($x1, $ax1)} {incr x $site_step} {
        lappend sites [expr {$horizontal ? [list $x $y $x] : [list $x $y $y]}]
      }
    }
  }
  if {![llength $sites]} {
    puts "spare cells: $area_name has no rows"
    continue
  }
  set sites [lsort -integer -index 2 $sites]
  set last [lindex $sites end 2]

  # Walk along the margin
  if {$horizontal} {
    set middle [expr {($ay0 + $ay1) / 2}]
    set half [expr {($ay1 - $ay0) / 2.0}]
  } else {
    set middle [expr {($ax0 + $ax1) / 2}]
    set half [expr {($ax1 - $ax0) / 2.0}]
  }
  set step [expr {int(sqrt(max($cover ** 2 - $half ** 2, 0))) - $site_step}]
  set margin_anchors 0
  foreach site $sites {
    lassign $site x y position
    if {[nearest_anchor $x $y] <= $cover} continue
    set position [expr {min($position + $step, $last)}]
    lappend anchors [expr {$horizontal ? [list $position $middle] : [list $middle $position]}]
    incr margin_anchors
  }
  puts "spare cells: $margin_anchors clusters along the $area_name, [llength $sites] sites sampled"
}
set margins [expr {[llength $anchors] - $tiled}]

# Cover the logic that no cluster reaches yet
# Cells in the narrow channels between macros, or at the mouths of the
# channels between partitions, can lie beyond every cluster so far. The
# cell farthest from every anchor becomes an anchor itself until every
# logic cell lies within the cover distance, which is shorter than the
# limit to leave room for the buffers of later repairs.
set far {}
foreach cell $logic {
  lassign $cell x y
  set nearest [nearest_anchor $x $y]
  if {$nearest > $cover} {
    lappend far [list $x $y $nearest]
  }
}

# Cover the long wires as well
# Repair at the clock tree and routing stages buffers long wires where no
# logic stood at this stage, such as a repeater chain along the east edge
# of the west column that ended 26.3 um from a spare. Points at a fixed
# step on the straight line from each driver to each of its loads, where
# they fall on a row, are covered like logic cells. Nets that reach a
# clock pin are left out, because their tree is built over the registers.
if {[info exists spare_wire_step]} {
  set wire_step [dbu $spare_wire_step]
  set wire_points 0
  proc pin_centre {iterm} {
    set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    list [$box xCenter] [$box yCenter]
  }
  proc on_rows {x y} {
    global row_spans row_height first_row
    set row_y [expr {[$first_row yMin] + (($y - [$first_row yMin]) / $row_height) * $row_height}]
    if {![dict exists $row_spans $row_y]} {
      return 0
    }
    foreach span [dict get $row_spans $row_y] {
      if {[lindex $span 0] <= $x && $x < [lindex $span 1]} {
        return 1
      }
    }
    return 0
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    if {"CLOCK" in [lmap iterm [$net getITerms] {$iterm getSigType}]} continue
    set source ""
    set sinks {}
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {[$bterm getIoType] eq "INPUT"} {
        set source [list [$box xCenter] [$box yCenter]]
      } else {
        lappend sinks [list [$box xCenter] [$box yCenter]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [pin_centre $iterm]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks [pin_centre $iterm]
      }
    }
    if {$source eq ""} continue
    lassign $source x0 y0
    foreach sink $sinks {
      lassign $sink x1 y1
      set steps [expr {int(hypot($x1 - $x0, $y1 - $y0) / $wire_step)}]
      for {set step 1} {$step < $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
        set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
        if {![on_rows $x $y] || [blocked $x $y [expr {$x + 1}] [expr {$y + 1}]]} continue
        incr wire_points
        set nearest [nearest_anchor $x $y]
        if {$nearest > $cover} {
          lappend far [list $x $y $nearest]
        }
      }
    }
  }
  puts "spare cells: $wire_points points on long wires, [llength $far] cells and points beyond the clusters so far"
}
set added 0
while {[llength $far]} {
  set worst [lindex [lsort -real -decreasing -index 2 $far] 0]
  set anchor [lrange $worst 0 1]
  lappend anchors $anchor
  incr added
  set remaining {}
  foreach point $far {
    lassign $point x y nearest
    set nearest [expr {min($nearest, hypot([lindex $anchor 0] - $x, [lindex $anchor 1] - $y))}]
    if {$nearest > $cover} {
      lappend remaining [list $x $y $nearest]
    }
  }
  set far $remaining
}
puts "spare cells: [llength $anchors] clusters, $tiled on tiles, $margins along the margins and $added for logic beyond them"
set clusters [llength $anchors]
if {!$clusters} {
  error "spare cells: no tile takes a cluster"
}

# Share the spares among the kinds and the clusters
# The count is a share of the logic cells, but never fewer than the
# smallest cluster in every tile. Half of the spares are shared evenly
# among the kinds and half by each kind's count in the logic, by largest
# remainder, so that a kind the logic uses little is still at hand. The
# kinds are dealt round the clusters, so that a small cluster still mixes.
set spare_count [expr {max(round($spare_share * [llength $logic]), $spare_cluster_minimum * $clusters)}]
set weight_total [tcl::mathop::+ {*}[dict values $kind_weights]]
set even [expr {$spare_count / 2 / [dict size $kind_masters]}]
set weighted [expr {$spare_count - $even * [dict size $kind_masters]}]
set counts {}
set remainders {}
foreach kind [dict keys $kind_masters] {
  set exact [expr {double($weighted) * [dict get $kind_weights $kind] / $weight_total}]
  dict set counts $kind [expr {$even + int($exact)}]
  lappend remainders [list $kind [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {[tcl::mathop::+ {*}[dict values $counts]] >= $spare_count} break
  dict incr counts [lindex $entry 0]
}
set deck {}
set left $counts
while {[llength $deck] < [tcl::mathop::+ {*}[dict values $counts]]} {
  dict for {kind count} $left {
    if {$count > 0} {
      lappend deck $kind
      dict incr left $kind -1
    }
  }
}
puts "spare cells: $spare_count spares in $clusters clusters of [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }]"

# Map the free sites of every row
# Spares go into the gaps that legalization left, nearest their anchor,
# so that no placed cell moves for them.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
proc take {x0 y0 x1 y1} {
  global taken row_height first_row
  set y [expr {[$first_row yMin] + (($y0 - [$first_row yMin]) / $row_height) * $row_height}]
  for {} {$y < $y1} {incr y $row_height} {
    dict lappend taken $y [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box $obstacles {
  take {*}$box
}
dict for {y intervals} $taken {
  dict set taken $y [lsort -integer -index 0 $intervals]
}

# Find the free site nearest a point for a cell of a width
proc free_site {width x y} {
  global row_segments taken row_height first_row site_width spare_search_rows
  set best {}
  set home [expr {[$first_row yMin] + (($y - [$first_row yMin]) / $row_height) * $row_height}]
  for {set step 0} {$step <= $spare_search_rows} {incr step} {
    foreach row_y [lsort -unique [list [expr {$home + $step * $row_height}] [expr {$home - $step * $row_height}]]] {
      if {![dict exists $row_segments $row_y]} continue
      set dy [expr {abs($row_y - $y)}]
      if {$best ne "" && $dy >= [lindex $best 0]} continue
      set intervals [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
      foreach segment [dict get $row_segments $row_y] {
        lassign $segment segment_x0 segment_x1 orient
        set cursor $segment_x0
        foreach interval [concat $intervals [list [list $segment_x1 $segment_x1]]] {
          lassign $interval x0 x1
          if {$x1 <= $cursor} continue
          set gap_x1 [expr {min($x0, $segment_x1)}]
          if {$gap_x1 - $cursor >= $width} {
            set place_x [expr {max($cursor, min($x, $gap_x1 - $width))}]
            set place_x [expr {$segment_x0 + (($place_x - $segment_x0 + $site_width - 1) / $site_width) * $site_width}]
            if {$place_x + $width <= $gap_x1} {
              set cost [expr {abs($place_x - $x) + $dy}]
              if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $place_x $row_y $orient]
              }
            }
          }
          set cursor [expr {max($cursor, $x1)}]
          if {$cursor >= $segment_x1} break
        }
      }
    }
    if {$best ne "" && $step * $row_height > [lindex $best 0]} break
  }
  return $best
}

# Place a cell at the free site nearest the cluster's anchor
proc add_cell {master name} {
  global block db x y taken
  set width [[$db findMaster $master] getWidth]
  set site [free_site $width $x $y]
  if {$site eq ""} {
    error "spare cells: no free site for $name near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  lassign $site cost place_x place_y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
  set intervals [expr {[dict exists $taken $place_y] ? [dict get $taken $place_y] : {}}]
  lappend intervals [list $place_x [expr {$place_x + $width}]]
  dict set taken $place_y [lsort -integer -index 0 $intervals]
  return $inst
}
proc add_tie {master name} {
  global block
  set tie [add_cell $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType SIGNAL
  [$tie findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] connect $net
  return $net
}
# Build the clusters
# Inputs are tied low, and the first input of every gate is tied high, so
# that each cluster holds both constants for a metal change. Flops take
# their clock from the low tie, so they load no clock tree and switch
# nothing. Every spare, tie and tie net is dont_touch, so that no repair
# sizes, buffers or removes them.
set tie_masters {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R}
set cluster_members [lrepeat $clusters {}]
for {set index 0} {$index < [llength $deck]} {incr index} {
  lset cluster_members [expr {$index % $clusters}] end+1 [lindex $deck $index]
}
set plan [open $build/reports/spare_cells.plan w]
puts $plan "cluster x_um y_um cells"
set cell_total 0
set tie_total 0
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  lassign [lindex $anchors $cluster] x y
  set anchor [list $x $y]
  set loads {high 0 low 0}
  set ties {}
  foreach tie {high low} {
    dict set ties $tie [add_tie [dict get $tie_masters $tie] spare_${cluster}_tie_${tie}_0]
    incr tie_total
  }
  set serial {}
  foreach kind [lindex $cluster_members $cluster] {
    set master [dict get $kind_masters $kind]
    set number [value_or_zero $serial $kind]
    dict incr serial $kind
    set inst [add_cell $master spare_${cluster}_${kind}_$number]
    incr cell_total
    set first 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set tie [expr {$first && $kind ne "flop" ? "high" : "low"}]
      set first 0

      # Add a tie cell when one reaches its fanout
      if {[dict get $loads $tie] && [dict get $loads $tie] % $spare_tie_fanout == 0} {
        set number [expr {[dict get $loads $tie] / $spare_tie_fanout}]
        dict set ties $tie [add_tie [dict get $tie_masters $tie] spare_${cluster}_tie_${tie}_$number]
        incr tie_total
      }
      $iterm connect [dict get $ties $tie]
      dict incr loads $tie
    }
  }

  # Join a fence that holds the cluster
  # A cluster inside a fenced region must belong to it, or legalization
  # moves it out.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= [lindex $anchor 0] && [lindex $anchor 0] < [$box xMax] \
        && [$box yMin] <= [lindex $anchor 1] && [lindex $anchor 1] < [$box yMax]} {
        foreach inst [$block getInsts] {
          if {[string match spare_${cluster}_* [$inst getName]]} {
            $region addInst $inst
          }
        }
      }
    }
  }
  puts $plan "$cluster [format %.2f [microns [lindex $anchor 0]]] [format %.2f [microns [lindex $anchor 1]]] [lindex $cluster_members $cluster]"
}
close $plan

# Mark the spares and their tie nets dont_touch
# The mark goes on last, because a net that is dont_touch takes no new pin.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect
puts "spare cells: $cell_total spares and $tie_total tie cells in $clusters clusters, [format %.2f%% [expr {100.0 * $cell_total / [llength $logic]}]] of the logic cells"
dict for {kind master} $kind_masters {
  puts "spare cells: $kind $master [dict get $counts $kind]"
}
