# Clock tree

source flow/backend_setup.tcl
read_db $build/6_place.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Move pins off the supply straps
# The grid was built after the pins were placed, and the M5 straps of
# one supply run to the block edge, so a pin on M5 can sit on a strap or
# too close to it to be reached. Such a pin moves to the nearest free
# track along the edge.
set die [$block getDieArea]
set blocked {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getDirection] ne "VERTICAL"} continue
      set keep [expr {2 * [$layer getPitch]}]
      if {[$wire yMax] >= [$die yMax] - 1000 || [$wire yMin] <= [$die yMin] + 1000} {
        dict lappend blocked [$layer getName] [list [expr {[$wire xMin] - $keep}] [expr {[$wire xMax] + $keep}]]
      }
    }
  }
}
proc on_strap {layer x} {
  global blocked
  if {![dict exists $blocked $layer]} {
    return 0
  }
  foreach span [dict get $blocked $layer] {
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
      dict set taken [[$box getTechLayer] getName],[$box xCenter] 1
    }
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set name [$layer getName]
    if {[$layer getDirection] ne "VERTICAL" || ![on_strap $name [$box xCenter]]} continue
    set pitch [$layer getPitch]
    set origin [lindex [[$block findTrackGrid $layer] getGridX] 0]
    set home [expr {$origin + round(double([$box xCenter] - $origin) / $pitch) * $pitch}]
    for {set step 1} {$step < 200} {incr step} {
      set x [expr {$home + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
      if {![on_strap $name $x] && ![dict exists $taken $name,$x] && $x > [$die xMin] && $x < [$die xMax]} break
    }
    set half [expr {([$box xMax] - [$box xMin]) / 2}]
    set edges [list [$box yMin] [$box yMax]]
    dict unset taken $name,[$box xCenter]
    dict set taken $name,$x 1
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [lindex $edges 0] [expr {$x + $half}] [lindex $edges 1]
    $bpin setPlacementStatus PLACED
    incr moved
  }
}
puts "cts: $moved pins moved off the supply straps"

# Share one tie cell among the constant pins of each macro
# Synthesis gives every tied macro pin a tie cell of its own. Those of
# the inner macro columns can only stand beyond the columns, and their
# wires crowd the routes over the macros.
set removed 0
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
foreach inst $macro_insts {
  set shared {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [$net getITerms]] != 2} continue
    set kind [[[$driver getInst] getMaster] getName]
    if {![dict exists $shared $kind]} {
      dict set shared $kind $net
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $shared $kind]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "cts: $removed tie cells of macro pins merged"

# Buffer the ports
# Inputs that feed macro pins alone stay bare, and no repair may buffer
# them later either. A buffer could only stand in a row beyond the macro
# columns, and the wire would cross the macros twice. Their hold delay is
# built in the partition that drives them.
set macro_inputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set macro_only 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set macro_only 0
      break
    }
  }
  if {$macro_only} {
    lappend macro_inputs [$net getName]
  }
}
if {[llength $macro_inputs]} {
  set_dont_touch $macro_inputs
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "cts: [llength $macro_inputs] inputs that feed only macros left without a buffer"
detailed_placement

# Build a clock branch for the macros of each side
# The tree builder would put the macros' clock pins on a macro tree of
# its own, with an insertion delay unrelated to the registers', and five
# levels deep, since each pin is 25 fF. Each macro gets a leaf buffer
# beside it instead, and every few leaves on one side get a driver, which
# is hung on the register tree once that stands. Two levels are what the
# lead over the registers leaves room for.
proc add_buffer {master name x y loads} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $buffer
}
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

set sides {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend sides [$inst getOrient] $inst
  }
}
set away [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
set branches {}
foreach {orient insts} $sides {
  set side [llength $branches]
  set leaves {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts] {
    set clock_pins [lmap name $macro_clock_pins {$inst findITerm $name}]
    foreach iterm $clock_pins {
      $iterm disconnect
    }
    lassign [centre $clock_pins] x y
    set x [expr {$orient eq "MY" ? $x + $away : $x - $away}]
    set leaf [add_buffer $macro_leaf_buffer macro_clock_${side}_leaf[llength $leaves] $x $y $clock_pins]
    lappend leaves [list $leaf $clock_pins]
  }
  for {set first 0} {$first < [llength $leaves]} {incr first $macro_leaves_per_driver} {
    set chunk [lrange $leaves $first [expr {$first + $macro_leaves_per_driver - 1}]]
    set inputs [lmap leaf $chunk {[lindex $leaf 0] findITerm A}]
    set driver [add_buffer $macro_driver_buffer macro_clock_${side}_driver[dict size $branches] {*}[centre $inputs] $inputs]
    dict set branches $driver [concat {*}[lmap leaf $chunk {lindex $leaf 1}]]
  }
}
global_connect
detailed_placement
set branch_roots [dict keys $branches]

# Widen the wires into the macros
# The pins of the inner macro columns lie 10 to 25 um from the nearest
# row, and at 25 fF a pin the wire's resistance would slow their edges.
create_ndr -name macro_clock -width *2 -spacing *2
foreach net [$block getNets] {
  if {[string match macro_clock_*_leaf*_net [$net getName]]} {
    assign_ndr -ndr macro_clock -net [$net getName]
  }
}

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# Hang each branch on the register tree
source flow/macro_clock.tcl
set home {}
foreach root $branch_roots {
  set box [$root getBBox]
  dict set home $root [list [$box xMin] [$box yMin]]
}
aim_macro_branches $branches {estimate_parasitics -placement}
foreach root $branch_roots {
  approach $root
}
estimate_parasitics -placement
aim_macro_branches $branches {estimate_parasitics -placement}
detailed_placement
report_macro_clocks $branches cts

# Time the ports against the built tree
# The constraints count port budgets from the registers' mean clock
# arrival, which only exists now.
read_constraints

# Repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the clock
set report [open $build/reports/cts.clock w]
foreach corner {slow fast} {
  puts $report "$corner corner"
  with_output_to_variable latency [list report_clock_latency -corner $corner]
  with_output_to_variable skew [list report_clock_skew -corner $corner]
  puts $report $latency
  puts $report $skew
  puts $report "mean register arrival [format %.1f [mean_clock_arrival clk $corner]] ps"
}
close $report
foreach corner {slow fast} {
  puts "cts: $corner mean register clock arrival [format %.1f [mean_clock_arrival clk $corner]] ps"
}
report_cts -out_file $build/reports/cts.tree

estimate_parasitics -placement
report_stage cts

write_db $build/7_cts.odb
