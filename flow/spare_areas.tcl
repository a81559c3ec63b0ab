# Spare cell areas and reach

# Return the named boxes of the level's areas, in database units
# A partition has one area, its whole core. The top has the west column
# and the spine, where its logic stands, the margins around the
# partitions, where the port buffers and the clock feed of pb_reorder
# stand, and the channels between the partition columns. Each box stays
# clear of the partitions by their halo, and a point belongs to the first
# box that holds it.
proc spare_area_boxes {block} {
  global spare_areas group_pattern partition_halo
  set core [$block getCoreArea]
  if {"spine" ni $spare_areas} {
    return [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  }
  set halo [ord::microns_to_dbu $partition_halo]
  set groups {}
  set reorder ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp $group_pattern [$inst getName] -> group]} {
      dict set groups $group [$inst getBBox]
    } else {
      set reorder [$inst getBBox]
    }
  }
  set partitions [concat [dict values $groups] [list $reorder]]
  set west_edge [expr {[tcl::mathfunc::min {*}[lmap box $partitions {$box xMin}]] - $halo}]
  set north_edge [expr {[tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]] + $halo}]
  set south_edge [expr {[tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]] - $halo}]
  set east_edge [expr {[$reorder xMax] + $halo}]
  set areas [list \
    west_column [list [$core xMin] [$core yMin] $west_edge [$core yMax]] \
    spine [list $west_edge [expr {[[dict get $groups 2] yMax] + $halo}] \
      [expr {[$reorder xMin] - $halo}] [expr {[[dict get $groups 0] yMin] - $halo}]] \
    north_margin [list $west_edge $north_edge [$core xMax] [$core yMax]] \
    south_margin [list $west_edge [$core yMin] [$core xMax] $south_edge] \
    east_margin [list $east_edge $south_edge [$core xMax] $north_edge]]
  lappend areas channels [list [[dict get $groups 2] xMax] $south_edge [[dict get $groups 3] xMin] $north_edge]
  lappend areas channels [list [[dict get $groups 3] xMax] $south_edge [$reorder xMin] $north_edge]
  return $areas
}

# Name the area that holds a point
proc spare_area_of {areas x y} {
  foreach {name box} $areas {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return other
}

# Tell a cell that has no logic function
proc physical_only_cell {master} {
  expr {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]] \
    || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# Measure how far the logic lies from the nearest spare
# Distances run between cell centres, to the nearest spare gate or flop
# (tie cells aside), for every logic cell of the level. Returns a dict:
# the worst distance in um and its cell, the logic cell and cluster
# counts, the cell count and worst distance of each area, and every cell
# beyond the limit with its master, centre, distance and area, farthest
# first.
proc spare_reach {block limit} {
  set spares {}
  set boxes {}
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only_cell $master]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_} $name -> cluster]} {
      if {[string match spare_*_tie_* $name]} continue
      dict lappend spares $cluster [list [$box xCenter] [$box yCenter]]
      if {![dict exists $boxes $cluster]} {
        dict set boxes $cluster [list [$box xCenter] [$box yCenter] [$box xCenter] [$box yCenter]]
      }
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      dict set boxes $cluster [list [expr {min($x0, [$box xCenter])}] [expr {min($y0, [$box yCenter])}] \
        [expr {max($x1, [$box xCenter])}] [expr {max($y1, [$box yCenter])}]]
    } else {
      lappend logic [list $name [$master getName] [$box xCenter] [$box yCenter]]
    }
  }
  set result [dict create worst 0.0 worst_cell "" cells [llength $logic] clusters [dict size $spares] \
    areas {} far {}]
  if {![dict size $spares]} {
    dict set result worst Inf
    return $result
  }
  set areas [spare_area_boxes $block]
  foreach {area box} $areas {
    dict set result areas $area [list 0 0.0]
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set far {}
  foreach cell $logic {
    lassign $cell name master x y

    # Rank the clusters by the distance to their bounds
    set ranked {}
    dict for {cluster box} $boxes {
      lassign $box x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1)}]
      lappend ranked [list [expr {hypot($dx, $dy)}] $cluster]
    }

    # Measure to the cells of the nearest clusters
    set best Inf
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry bound cluster
      if {$bound >= $best} break
      foreach spare [dict get $spares $cluster] {
        lassign $spare sx sy
        set best [expr {min($best, hypot($sx - $x, $sy - $y))}]
      }
    }
    set best [expr {$best / $units}]

    set area [spare_area_of $areas $x $y]
    if {![dict exists $result areas $area]} {
      dict set result areas $area [list 0 0.0]
    }
    lassign [dict get $result areas $area] count worst
    dict set result areas $area [list [incr count] [expr {max($worst, $best)}]]
    if {$best > [dict get $result worst]} {
      dict set result worst $best
      dict set result worst_cell $name
    }
    if {!($best <= $limit)} {
      lappend far [list $name $master [expr {double($x) / $units}] [expr {double($y) / $units}] $best $area]
    }
  }
  dict set result far [lsort -real -decreasing -index 4 $far]
  return $result
}
