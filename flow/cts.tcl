# Clock tree

source flow/backend_setup.tcl
read_db $build/6_place.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer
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
