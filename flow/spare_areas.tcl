# Spare cell areas and reach

# Return the boxes that take spares, in database units
# A partition takes them over its whole core. At the top they go into the
# spine between the group rows and into the west column, where the top's
# logic stands, each clear of the partitions by their halo.
proc spare_area_boxes {block} {
  global spare_areas group_pattern partition_halo
  set core [$block getCoreArea]
  if {"spine" ni $spare_areas} {
    return [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  }
  set halo [ord::microns_to_dbu $partition_halo]
  set groups {}
  set reorder_west [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp $group_pattern [$inst getName] -> group]} {
      dict set groups $group [$inst getBBox]
    } else {
      set reorder_west [expr {min($reorder_west, [[$inst getBBox] xMin])}]
    }
  }
  set west_column [tcl::mathfunc::min {*}[lmap group [dict keys $groups] {[dict get $groups $group] xMin}]]
  return [list \
    [list [$core xMin] [$core yMin] [expr {$west_column - $halo}] [$core yMax]] \
    [list $west_column [expr {[[dict get $groups 2] yMax] + $halo}] \
      [expr {$reorder_west - $halo}] [expr {[[dict get $groups 0] yMin] - $halo}]]]
}

# Tell a cell that has no logic function
proc physical_only_cell {master} {
  expr {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]] \
    || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# Measure how far the logic lies from the nearest spare
# Distances run between cell centres, to the nearest spare gate or flop
# (tie cells aside). Returns a dict: the worst distance in um and its cell
# inside the spare areas, the same outside them, the cell counts and the
# number of clusters.
proc spare_reach {block} {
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
      lappend logic [list $name [$box xCenter] [$box yCenter]]
    }
  }
  set result [dict create inside 0 outside 0 worst_inside 0.0 worst_inside_cell "" \
    worst_outside 0.0 worst_outside_cell "" clusters [dict size $spares]]
  if {![dict size $spares]} {
    dict set result worst_inside Inf
    dict set result worst_outside Inf
    return $result
  }
  set areas [spare_area_boxes $block]
  foreach cell $logic {
    lassign $cell name x y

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
    set best [expr {$best / [[ord::get_db_tech] getDbUnitsPerMicron]}]

    set place outside
    foreach area $areas {
      lassign $area ax0 ay0 ax1 ay1
      if {$x >= $ax0 && $x < $ax1 && $y >= $ay0 && $y < $ay1} {
        set place inside
        break
      }
    }
    dict incr result $place
    if {$best > [dict get $result worst_$place]} {
      dict set result worst_$place $best
      dict set result worst_${place}_cell $name
    }
  }
  return $result
}
