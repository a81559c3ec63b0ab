# ECO route in a scratch session
# Every net that the ECO leaves alone becomes a special net with its wires
# as fixed shapes, so that the router can neither move nor reroute it. Only
# the new nets, the nets that lost a pin, and one branch for each net that
# gained pins are routed, on the layers that the ECO may change. A branch
# ends on a pin drawn over a piece of its net's nearest wire. The splice
# stage copies the new wiring into the connected database.

source eco/eco_procs.tcl

set out $::env(OUT_DIR)
set threads $::env(THREADS)

# Layers that the ECO may change
# M1 and V1 reach the cell pins, M2 and M3 carry the wires, and V2 joins
# them. Every other layer, the spares' base layers and M4 to M9, stays
# as taped out.
set bottom_layer M1
set top_layer M3
set tap_layers {M2 M3}

read_db $out/eco_connected.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Lift dont_touch, which would bar moving pins to the branches
# The scratch database is only a source of wires, so nothing is lost.
foreach inst [$block getInsts] {
  $inst setDoNotTouch false
}
foreach net [$block getNets] {
  $net setDoNotTouch false
}

# Read the nets to route
set routed {}
set rewired {}
set taps {}
set list [open $out/eco_nets.tsv]
while {[gets $list line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    new -
    cut {lappend routed [lindex $fields 1]}
    tap {lappend taps [list [lindex $fields 1] [split [lindex $fields 2] " "]]}
    default {error "eco: unknown line in eco_nets.tsv: $line"}
  }
}
close $list

# Rewire whole the tapped nets that lie on the ECO's layers alone
# Such a net changes no other layer, and the router then needs no tap in
# a crowded corner.
set allowed_layers [list M1 M2 M3 VIA12 VIA23]
set kept_taps {}
foreach tap $taps {
  set net [$block findNet [lindex $tap 0]]
  set inside 1
  set itr [odb::dbWireShapeItr]
  $itr begin [$net getWire]
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
    if {$layer ni $allowed_layers} {
      set inside 0
    }
  }
  if {$inside} {
    odb::dbWire_destroy [$net getWire]
    lappend routed [$net getName]
    lappend rewired [$net getName]
  } else {
    lappend kept_taps $tap
  }
}
set taps $kept_taps
set list [open $out/eco_routed_nets.tsv w]
foreach name $routed {
  puts $list "[expr {$name in $rewired || [string match eco_* $name] ? ($name in $rewired ? "cut" : "new") : "cut"}]\t$name"
}
foreach tap $taps {
  puts $list "tap\t[lindex $tap 0]"
}
close $list

# Split each tapped net's new pins off onto a branch net
# The tap is the segment of the net's wire on M2 or M3 nearest the new
# pins, of at least 400 nm so that it offers the router several ways in.
# The whole segment becomes the branch's pin, so that the pin has
# no ends of its own that the spacing rules would judge.
set tap_piece [dict create]
set branch_index 0
set tap_report [open $out/reports/eco_taps.rpt w]
foreach tap $taps {
  lassign $tap name pins
  set net [$block findNet $name]
  set points {}
  set iterms {}
  foreach pin $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[find_instance $inst_name] findITerm $pin_name]
    lappend iterms $iterm
    lappend points [instance_xy [$iterm getInst]]
  }
  set target [list 0 0]
  foreach point $points {
    set target [list [expr {[lindex $target 0] + [lindex $point 0] * 1000 / [llength $points]}] \
      [expr {[lindex $target 1] + [lindex $point 1] * 1000 / [llength $points]}]]
  }
  set best ""
  set itr [odb::dbWireShapeItr]
  $itr begin [$net getWire]
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $tap_layers} continue
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    set horizontal [expr {($x2 - $x1) >= ($y2 - $y1)}]
    set length [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
    if {$length < 400} continue
    # Distance from the pins' centre to the segment
    set dx [expr {max($x1 - [lindex $target 0], 0, [lindex $target 0] - $x2)}]
    set dy [expr {max($y1 - [lindex $target 1], 0, [lindex $target 1] - $y2)}]
    set gap [expr {hypot($dx, $dy)}]
    set piece [list $x1 $y1 $x2 $y2]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $layer $piece [list $x1 $y1 $x2 $y2]]
    }
  }
  if {$best eq ""} {
    error "eco: net $name has no wire on $tap_layers long enough to tap"
  }
  lassign $best gap layer piece segment
  dict set tap_piece $name [list $layer $segment $piece]

  set branch [odb::dbNet_create $block eco_branch_$branch_index]
  $branch setSigType [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch eco_tap_$branch_index]
  $bterm setIoType INPUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$piece
  $bpin setPlacementStatus FIRM
  lappend routed [$branch getName]
  puts $tap_report "eco_branch_$branch_index $name $layer $piece [format %.2f [expr {$gap / 1000.0}]] $pins"
  incr branch_index
}
close $tap_report

# Hold every other wire as fixed shapes
# A tapped net keeps all its shapes but the piece that its branch ends on.
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $routed} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set piece ""
  if {[dict exists $tap_piece [$net getName]]} {
    lassign [dict get $tap_piece [$net getName]] piece_layer piece_segment piece
  }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      continue
    }
    set layer [$shape getTechLayer]
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$piece ne "" && [$layer getName] eq $piece_layer && $box eq $piece_segment} {
      set piece ""
      continue
    }
    odb::dbSBox_create $swire $layer {*}$box NONE
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as fixed shapes, [llength $routed] nets to route"

# Route the ECO nets
set_routing_layers -signal M2-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out/reports/eco_route.drc -verbose 1

# Report the wiring of the routed nets by layer
set layers [dict create]
foreach name $routed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    error "eco: net $name was not routed"
  }
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  set shape [odb::dbShape]
  while {[$itr next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
    dict incr layers $layer
  }
}
puts "eco: routed shapes by layer $layers"

write_def $out/eco_routed.def
