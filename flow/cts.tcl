# Clock tree

source flow/backend_setup.tcl
read_db $build/6_place.odb
read_constraints
source flow/macro_clock.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# Build the macro clock branches
# The tree builder would put the macros' clock pins on a macro tree of
# its own, with an insertion delay unrelated to the registers', and five
# levels deep, since each pin is 25 fF. Each macro gets a leaf buffer
# beside it instead, and every few leaves on one side get a driver, which
# is hung on the register tree once that stands. Two levels are what the
# lead over the registers leaves room for. Where a clock gate drives the
# macros, the gate stands between the driver and the leaves.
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

proc by_height {items} {
  lsort -command {apply {{a b} {expr {[[[lindex $a 0] getBBox] yMin] - [[[lindex $b 0] getBBox] yMin]}}}} $items
}
set away [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
proc add_leaf {inst clock_pins name} {
  global macro_leaf_buffer away
  foreach iterm $clock_pins {
    $iterm disconnect
  }
  lassign [centre $clock_pins] x y
  set x [expr {[$inst getOrient] eq "MY" ? $x + $away : $x - $away}]
  list [add_buffer $macro_leaf_buffer $name $x $y $clock_pins] $clock_pins
}

# Sort the macros by the driver of their clock pins
# Macros behind a clock gate form that gate's branch, and the others one
# branch set for each side. The clock pins of a macro that one net drives
# share a leaf, and pins on nets of their own get a leaf each.
set sides {}
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins_by_net {}
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    dict lappend pins_by_net [$iterm getNet] $iterm
  }
  dict for {clock_net clock_pins} $pins_by_net {
    set driver [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
    if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
      dict lappend gates [$driver getInst] [list $inst $clock_pins]
    } else {
      dict lappend sides [$inst getOrient] [list $inst $clock_pins]
    }
  }
}

# Give the free macros of each side leaves and drivers
set branches {}
foreach {orient items} $sides {
  set side [llength $branches]
  set leaves {}
  foreach item [by_height $items] {
    lappend leaves [add_leaf {*}$item macro_clock_${side}_leaf[llength $leaves]]
  }
  for {set first 0} {$first < [llength $leaves]} {incr first $macro_leaves_per_driver} {
    set chunk [lrange $leaves $first [expr {$first + $macro_leaves_per_driver - 1}]]
    set inputs [lmap leaf $chunk {[lindex $leaf 0] findITerm A}]
    set driver [add_buffer $macro_driver_buffer macro_clock_${side}_driver[dict size $branches] {*}[centre $inputs] $inputs]
    dict set branches $driver [concat {*}[lmap leaf $chunk {lindex $leaf 1}]]
  }
}

# Put each clock gate among the leaves of its own macros
# The gate's output drives a leaf beside each of its macros, and a driver
# of its own feeds the gate's clock pin. The driver is the branch's root,
# so that the long wire to the gate hangs on it rather than on a tree net
# that many registers share. A level whose gates lie close to the tree
# sets macro_gate_roots, and each gate is then its own branch's root.
set gate_roots [expr {[info exists macro_gate_roots] && $macro_gate_roots}]
set index 0
foreach {gate items} $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  set leaves {}
  foreach item [by_height $items] {
    set leaf [add_leaf {*}$item macro_clock_gate${index}_leaf[llength $leaves]]
    [[lindex $leaf 0] findITerm A] connect $gated_net
    lappend leaves $leaf
  }
  lassign [centre [lmap leaf $leaves {[lindex $leaf 0] findITerm A}]] x y
  $gate swapMaster [$db findMaster [lindex $macro_gate_cells 0]]
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED
  if {$gate_roots} {
    dict set branches $gate [concat {*}[lmap leaf $leaves {lindex $leaf 1}]]
  } else {
    set driver [add_buffer $macro_driver_buffer macro_clock_gate${index}_driver $x $y [list $gate_clock]]
    dict set branches $driver [concat {*}[lmap leaf $leaves {lindex $leaf 1}]]
  }
  incr index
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
set home {}
foreach root $branch_roots {
  set box [$root getBBox]
  dict set home $root [list [$box xMin] [$box yMin]]
}
aim_macro_branches $branches {estimate_parasitics -placement}
foreach root $branch_roots {
  if {![is_clock_gate $root]} {
    approach $root
  }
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
repair_timing -hold -hold_margin $hold_margin {*}$hold_guard_placed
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
