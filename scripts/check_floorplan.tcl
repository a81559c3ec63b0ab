# Floorplan and scan check

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_place.odb"}]
source flow/$level/settings.tcl
source flow/spare_areas.tcl
read_db $database

# Read the routing limits of the specification
set limits [read [open signoff/$level.limits.toml]]
regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> routing_layer_limit
regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> supply_pin_layer

set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0
proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}
proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Sort instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Check utilization
# Spare cells and their ties are summed apart. The floor holds the logic
# alone, so that spares never lift a short floorplan over it, and the
# ceiling holds everything placed.
set cell_area 0.0
set spare_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {$cell_area / $row_area}]
set placed_utilization [expr {($cell_area + $spare_area) / $row_area}]
puts [format "check: utilization %.1f%% of the rows without spares, %.1f%% with them, target %.0f%%, ceiling %.0f%%" \
  [expr {100 * $utilization}] [expr {100 * $placed_utilization}] [expr {100 * $target_utilization}] [expr {100 * $placed_utilization_ceiling}]]
if {$utilization < $target_utilization} {
  fail "utilization [format %.1f%% [expr {100 * $utilization}]] without spares is below the target"
}
if {$placed_utilization > $placed_utilization_ceiling} {
  fail "utilization [format %.1f%% [expr {100 * $placed_utilization}]] with spares is above the ceiling"
}

# Check the reach of the spare cells
set reach [spare_reach $block $spare_reach_limit]
puts [format "check: spare cells in %d clusters, every logic cell within %.1f um of one (%s), limit %.0f um" \
  [dict get $reach clusters] [dict get $reach worst] [dict get $reach worst_cell] $spare_reach_limit]
if {!([dict get $reach worst] <= $spare_reach_limit)} {
  fail "[llength [dict get $reach far]] logic cells lie up to [format %.1f [dict get $reach worst]] um from the nearest spare cell"
}

# Check macros
# A macro stands upright with its pin edge facing the logic, which lies
# toward the middle of the die or toward one edge.
set halo [ord::microns_to_dbu $macro_halo]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "macro [$inst getName] stands in $orient"
    continue
  }
  set pins_face [expr {$orient eq "MY" ? "east" : "west"}]
  set logic_side $macro_pins_face
  if {$logic_side eq "middle"} {
    set logic_side [expr {[$box xCenter] < [$die xCenter] ? "east" : "west"}]
  }
  if {$pins_face ne $logic_side} {
    fail "macro [$inst getName] faces $pins_face, away from the logic"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed"
  }
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
puts "check: orientation of [llength $macros] macros"

# Check keep-outs
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 name
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "[$inst getName] stands in the keep-out of $name"
      incr intruders
      break
    }
  }
  if {$intruders > 10} break
}
puts "check: keep-outs of $macro_halo um around [llength $macros] macros"

# Check pin sides
proc pin_side {box} {
  global die
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  foreach rule $pin_rules {
    lassign $rule pattern side span
    if {![string match $pattern $name]} continue
    set found [pin_side $box]
    if {$side in {top bottom}} {
      set share [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}]
    } else {
      set share [expr {double([$box yCenter] - [$die yMin]) / [$die dy]}]
    }
    if {$found ne $side || $share < [lindex $span 0] || $share > [lindex $span 1]} {
      incr misplaced
      if {$misplaced <= 10} {
        fail "pin $name stands on the $found edge at [format %.2f $share], not on the $side edge within $span"
      }
    }
    break
  }
}
if {$misplaced > 10} {
  fail "and [expr {$misplaced - 10}] more pins"
}
puts "check: sides of [llength [$block getBTerms]] pins"

# Check routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $routing_layer_limit] getRoutingLevel]
if {[[$tech findLayer $top_routing_layer] getRoutingLevel] > $top_level} {
  fail "the flow routes up to $top_routing_layer, the specification allows $routing_layer_limit"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] lies on [$layer getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $supply_pin_layer} {
        fail "supply pin [$bterm getName] lies on [$layer getName], not $supply_pin_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}
puts "check: layers of pins and wires, up to $routing_layer_limit and supplies on $supply_pin_layer"

# Trace the scan chains
# A chain runs from scan_in[k] through SI and QN of each flop to
# scan_out[k], with buffers that repair may have added on the way.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}
proc repeater_input {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}
set chained {}
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    set ended 0
    set pending [list $net]
    while {[llength $pending] && $next eq ""} {
      set pending [lassign $pending current]
      if {[$scan_out getNet] eq $current} {
        set ended 1
        break
      }
      foreach iterm [next_loads $current] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    if {$ended} break
    if {$next eq ""} {
      fail "chain $chain breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    if {[dict exists $chained [$next getName]]} {
      fail "chain $chain passes [$next getName] twice"
      break
    }
    dict set chained [$next getName] $chain
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$last ne "" && $synchronizer_pattern ne "" && [regexp $synchronizer_pattern [$last getName]]} {
    fail "chain $chain ends on the synchronizer [$last getName]"
  }
  if {$length > $max_chain_length} {
    fail "chain $chain holds $length flops, more than $max_chain_length"
  }
  set longest [expr {max($longest, $length)}]
}

# Check that every scan flop is chained and enabled by scan_en
set scan_enable [$block findBTerm scan_en]
set unchained 0
set unenabled 0
foreach inst $cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![dict exists $chained [$inst getName]]} {
    incr unchained
  }
  set net [[$inst findITerm SE] getNet]
  set inversions 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] || $inversions > 64} {
      set net NULL
      break
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [repeater_input [$driver getInst]]
  }
  if {$net eq "NULL" || [lsearch -exact [$net getBTerms] $scan_enable] < 0 || $inversions % 2} {
    incr unenabled
  }
}
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}
if {$unenabled} {
  fail "$unenabled scan flops are not enabled by scan_en through buffers and pairs of inverters"
}
puts "check: [dict size $chained] flops in $scan_chains chains, the longest $longest"

if {$failures} {
  error "check: $failures failures"
}
puts "check: pass"
