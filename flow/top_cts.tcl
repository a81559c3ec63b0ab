# Top clock tree

source flow/top_backend_setup.tcl
read_db $build/6_place.odb
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
source flow/macro_clock.tcl
source flow/top_clock.tcl

# Hold the partition clock pins off the register tree
# Given the partitions' pins with the insertion delays of their views, the
# tree builder put every register 17 levels deep, at 510 ps on the slow
# corner, and spread the tree over 371 ps.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    dict set partition_pins [$inst getName] $pin
  }
}

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
foreach corner {slow fast} {
  puts "cts: $corner register tree mean [format %.1f [mean_clock_arrival clk $corner]] ps"
}

# Add a clock buffer with its output net
proc add_buffer {master name x y input loads} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $buffer
}

# Feed pb_reorder from the clock port
# The repeaters run east along the rows of the south margin, below the
# lower groups, and the last one drives the clk pin of pb_reorder up the
# channel beside it. The way through the spine was 130 um longer, and it
# set every partition and the top's registers 45 ps later.
set clock_net [[$block findBTerm clk] getNet]
set reorder_pin [dict get $partition_pins u_reorder]
set lower_group [$block findInst u_group2]
set reorder [$block findInst u_reorder]
set spine_y [expr {[ord::dbu_to_microns [[$lower_group getBBox] yMax]] + $partition_halo + 2.0}]
set channel_x [expr {[ord::dbu_to_microns [[$reorder getBBox] xMin]] - $partition_halo - 1.0}]
set port_box [[$block findBTerm clk] getBBox]
set port_x [ord::dbu_to_microns [$port_box xCenter]]
set waypoints [list [list $port_x 0.5] [list $channel_x 0.5]]
set places [list [lindex $waypoints 0]]
foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {int(ceil($length / $feed_spacing))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend places [list [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]
  }
}
set input $clock_net
set feed_nets {}
foreach place $places {
  set index [llength $feed_nets]
  set loads [expr {$index == [llength $places] - 1 ? [list $reorder_pin] : {}}]
  set repeater [add_buffer $feed_buffer reorder_clock_feed$index {*}$place $input $loads]
  set input [[$repeater findITerm Y] getNet]
  lappend feed_nets $input
}
# Double the spacing only. Twice the minimum width is an even multiple of
# it on M4 to M7, which the kit forbids wherever such a wire is short.
create_ndr -name partition_clock -spacing *2
foreach net $feed_nets {
  assign_ndr -ndr partition_clock -net [$net getName]
}
global_connect
detailed_placement
estimate_parasitics -placement
set reorder_arrival [clock_arrival [get_pins u_reorder/clk]]
puts "cts: [llength $places] repeaters feed u_reorder/clk at [format %.1f $reorder_arrival] ps on the fast corner"

# Feed each group from the trunk
# A group's clk pin taps the trunk repeater nearest to it through delay
# buffers and a leaf buffer beside the pin.
set leaves {}
foreach g {0 1 2 3} {
  set pin [dict get $partition_pins u_group$g]
  set pin_box [$pin getBBox]
  set x [ord::dbu_to_microns [$pin_box xCenter]]
  set y [ord::dbu_to_microns [$pin_box yCenter]]
  set y [expr {$y < $spine_y ? $y + $partition_halo + 1.0 : $y - $partition_halo - 1.0}]
  set tap [lindex [lsort -real -index 1 [lmap net $feed_nets {
    list $net [distance [[$net getFirstOutput] getInst] [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
  }]] 0 0]
  dict set leaves $g [add_buffer [lindex $leaf_buffers end] u_group${g}_clock_leaf $x $y $tap [list $pin]]
  puts "cts: u_group$g/clk taps [[[$tap getFirstOutput] getInst] getName]"
}
global_connect
estimate_parasitics -placement

# Hang the register tree on the trunk
# The top's registers must arrive with pb_reorder's, whose clk pin sits at
# the end of the trunk. The tree's root therefore moves to the south
# margin below its first level and taps the trunk through return
# repeaters, at the last trunk repeater from which the registers still
# arrive ahead of pb_reorder's over both corners, and the repeaters' sizes
# take up the rest when the clocks are aimed. The trunk up to the tap
# is then common to the top's registers and the partitions fed beyond it,
# so it carries no variation derate on the paths between them, while delay
# buffers ahead of the root would carry it in full.
set root [register_tree_root]
set first_level [lmap iterm [[[$root findITerm Y] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
set root_x [ord::dbu_to_microns [[[lindex $first_level 0] getBBox] xCenter]]
set root_x [expr {min(max($root_x, $port_x), $channel_x)}]
$root setLocation [ord::microns_to_dbu $root_x] [ord::microns_to_dbu 0.5]
set root_input [$root findITerm A]

proc remove_return {} {
  global block root_input clock_net
  $root_input disconnect
  foreach repeater [$block getInsts] {
    if {![string match register_clock_return* [$repeater getName]]} continue
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  $root_input connect $clock_net
}

proc build_return {tap_net} {
  global feed_buffer feed_spacing root_input root_x
  remove_return
  set tap_x [ord::dbu_to_microns [[[[$tap_net getFirstOutput] getInst] getBBox] xCenter]]
  set steps [expr {max(1, int(ceil(abs($tap_x - $root_x) / $feed_spacing)))}]
  set input $tap_net
  for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$tap_x + ($root_x - $tap_x) * $step / $steps}]
    set repeater [add_buffer $feed_buffer register_clock_return$step $x 0.5 $input {}]
    set input [[$repeater findITerm Y] getNet]
    assign_ndr -ndr partition_clock -net [$input getName]
  }
  $root_input disconnect
  $root_input connect $input
}

# Pick the tap
# Sizing the repeaters can only slow the registers, so the tap taken is the
# last one that leaves them at most half a delay buffer (7 ps over both
# corners) behind pb_reorder's.
set target 0.0
foreach corner {slow fast} {
  set reorder_view [read_latencies pb_reorder $corner]
  set target [expr {$target + [clock_arrival [get_pins u_reorder/clk] $corner] + [dict get $reorder_view registers]}]
}
set tap ""
foreach net [lreverse [lrange $feed_nets 0 end-1]] {
  build_return $net
  estimate_parasitics -placement
  set registers [expr {[mean_clock_arrival clk slow] + [mean_clock_arrival clk fast]}]
  set name [[[$net getFirstOutput] getInst] getName]
  puts "cts: register tree on $name, registers [format %+.1f [expr {($registers - $target) / 2}]] ps from pb_reorder's over both corners"
  if {$registers < $target + 7.0} {
    set tap $name
    break
  }
}
if {$tap eq ""} {
  remove_return
}
global_connect
estimate_parasitics -placement
puts "cts: register tree root [$root getName] taps [expr {$tap eq {} ? {the clk port} : $tap}] through [llength [get_cells -quiet register_clock_return*]] return repeaters"

# Aim the partition clocks
aim_partition_clocks {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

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
estimate_parasitics -placement
report_partition_clocks cts
report_cts -out_file $build/reports/cts.tree
report_stage cts

# Repair scan_en at the gates' new places
# The tree builder has moved clock gates up to 190 um from where the scan
# stitch repaired their scan_en branch, which left a spine gate's SE pin at
# 0.37 ns after routing. The repair reads the shift constraints and a
# tighter slew limit, so it comes after every functional step here.
source flow/scan_enable.tcl
repair_scan_enable_tree cts_
detailed_placement
check_placement -verbose

write_db $build/7_cts.odb
