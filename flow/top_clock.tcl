# Partition clocks

# Read a partition's clock latencies at one corner
# The timing view's session records them beside the view.
proc read_latencies {partition corner} {
  global partition_dir
  set table {}
  set file [open $partition_dir($partition)/${partition}_$corner.clock]
  foreach line [split [string trim [read $file]] \n] {
    switch [lindex $line 0] {
      registers {dict set table registers [lindex $line 1]}
      macro {dict set table macro [lindex $line 1] [lindex $line 2]}
      launch {dict set table launch [lindex $line 1] [lindex $line 2]}
    }
  }
  close $file
  return $table
}

# Mean latency of the return buffer macros of one group
proc buffer_latency {table group} {
  set arrivals [dict values [dict filter [dict get $table macro] key "g_group\\\[$group\\\].*"]]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Report the partitions' clocks through their pins
# A partition's registers are taken as its clk pin's arrival plus the
# latency that its views record. The lead is that of the return buffers
# of pb_reorder over the return registers of each group.
proc report_partition_clocks {stage} {
  global build
  set report [open $build/reports/$stage.clock w]
  foreach corner {slow fast} {
    set group_view [read_latencies pb_group $corner]
    set reorder_view [read_latencies pb_reorder $corner]
    set top [mean_clock_arrival clk $corner]
    set axi [mean_clock_arrival axi_clk $corner]
    puts $report "$corner corner: top registers [format %.1f $top] ps on clk, [format %.1f $axi] ps on axi_clk"
    set reorder_pin [clock_arrival [get_pins u_reorder/clk] $corner]
    set reorder_registers [expr {$reorder_pin + [dict get $reorder_view registers]}]
    puts $report [format "  %-10s pin %6.1f ps, registers %6.1f ps" u_reorder $reorder_pin $reorder_registers]
    puts "$stage: $corner top registers [format %.1f $top] ps, axi_clk [format %.1f $axi] ps, u_reorder registers [format %.1f $reorder_registers] ps"
    foreach g {0 1 2 3} {
      set pin [clock_arrival [get_pins u_group$g/clk] $corner]
      set registers [expr {$pin + [dict get $group_view registers]}]
      set buffers [expr {$reorder_pin + [buffer_latency $reorder_view $g]}]
      set lead [expr {$pin + [dict get $group_view launch rt_data] - $buffers}]
      puts $report [format "  %-10s pin %6.1f ps, registers %6.1f ps, return buffers lead by %5.1f ps" u_group$g $pin $registers $lead]
      puts "$stage: $corner u_group$g registers [format %.1f $registers] ps, return buffers lead by [format %.1f $lead] ps"
    }
  }
  close $report
}

# Take a buffer out, its loads going back to its input net
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Root of the register tree
# The tree hangs on the clock port or, through return repeaters, on the
# trunk that feeds the partitions. Its root is the first cell on the way
# from the port that is no trunk or return repeater and no delay buffer.
proc register_tree_root {} {
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match u_group*_clock_* [$inst getName]]} continue
      if {[regexp {^(reorder_clock_feed|register_clock_return|clock_delay)} [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      return $inst
    }
  }
  error "clock: no register tree root on the way from the clk port"
}

proc instance_location {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
}

# Aim a clock arrival with the delay buffers ahead of a pin
# Buffers named by the prefix are added ahead of the load pin, or the one
# that drives it is taken out, until the arrival that the measure script
# returns lies within half a buffer's delay of the target. The update
# script brings the parasitics up to date after each change.
proc aim_delay {load_pin prefix measure target location update} {
  global delay_buffer
  set block [ord::get_db_block]
  lassign [split $load_pin /] inst_name pin_name
  set step 14.0
  for {set change 0} {$change < 40} {incr change} {
    set arrival [uplevel #0 $measure]
    set driver [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getFirstOutput]
    set driver [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
    if {$arrival < $target - $step / 2} {
      insert_buffer -load_pins [get_pins $load_pin] -buffer_cell $delay_buffer -location $location \
        -buffer_name $prefix -net_name $prefix
    } elseif {$arrival > $target + $step / 2 && $driver ne "" && [string match $prefix* [$driver getName]]} {
      remove_buffer $driver
    } else {
      return $arrival
    }
    uplevel #0 $update
    set step [expr {max(8.0, abs([uplevel #0 $measure] - $arrival))}]
  }
  uplevel #0 $measure
}

# Size the return repeaters for an arrival
# Each repeater in turn, from the root back to the trunk, takes the size
# whose arrival misses the target least. Only the cells change, so the
# wires stay valid, and an empty update script serves on extracted wires.
proc size_return {measure target update} {
  global return_buffers
  set db [ord::get_db]
  set repeaters [lsort -decreasing [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match register_clock_return* [$inst getName]] ? [$inst getName] : [continue]}
  }]]
  foreach name $repeaters {
    set repeater [[ord::get_db_block] findInst $name]
    set best {}
    foreach master $return_buffers {
      $repeater swapMaster [$db findMaster $master]
      uplevel #0 $update
      set miss [expr {abs([uplevel #0 $measure] - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $master $miss]
      }
    }
    $repeater swapMaster [$db findMaster [lindex $best 0]]
    uplevel #0 $update
    puts "clock: $name [lindex $best 0], top registers [format %+.1f [expr {([uplevel #0 $measure] - $target) / 2}]] ps from pb_reorder's over both corners"
  }
}

# Aim the partition clocks
# Each group's clk pin is aimed so that its registers balance pb_reorder's
# over both corners, and the top's registers are aimed at pb_reorder's
# too, by the sizes of the return repeaters that hang the register tree on
# the trunk and by delay buffers ahead of its root. The groups
# sit behind a longer feed than pb_reorder, whose tree is deeper, and that
# feed slows more from the fast to the slow corner, so each balance is as
# far off at one corner as at the other. The return buffers' lead over the
# groups' return registers is then pb_reorder's own lead of those macros
# over its registers.
#
# The top's registers follow pb_reorder rather than the mean of all
# partitions, because the read request and egress ready ports feed
# pb_reorder on budgets counted from the top's registers.
proc aim_partition_clocks {update} {
  global leaf_buffers
  set block [ord::get_db_block]
  set db [ord::get_db]
  set feeds [get_cells -quiet {reorder_clock_feed* register_clock_return* *clock_delay* *_clock_leaf}]
  if {[llength $feeds]} {
    unset_dont_touch $feeds
  }
  foreach corner {slow fast} {
    set group_view($corner) [read_latencies pb_group $corner]
    set reorder_view($corner) [read_latencies pb_reorder $corner]
  }
  set reorder_registers [expr {[clock_arrival [get_pins u_reorder/clk] slow] + [dict get $reorder_view(slow) registers] \
    + [clock_arrival [get_pins u_reorder/clk] fast] + [dict get $reorder_view(fast) registers]}]
  set group_latency [expr {[dict get $group_view(slow) registers] + [dict get $group_view(fast) registers]}]

  foreach g {0 1 2 3} {
    set leaf [$block findInst u_group${g}_clock_leaf]
    set box [$leaf getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set measure [list expr "\[clock_arrival \[get_pins u_group$g/clk\] slow\] + \[clock_arrival \[get_pins u_group$g/clk\] fast\] + $group_latency"]
    aim_delay u_group${g}_clock_leaf/A u_group${g}_clock_delay $measure $reorder_registers $location $update
    set best {}
    foreach master $leaf_buffers {
      $leaf swapMaster [$db findMaster $master]
      uplevel #0 $update
      set miss [expr {abs([uplevel #0 $measure] - $reorder_registers)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $master $miss]
      }
    }
    $leaf swapMaster [$db findMaster [lindex $best 0]]
    uplevel #0 $update
    puts "clock: u_group$g registers [format %+.1f [expr {([uplevel #0 $measure] - $reorder_registers) / 2}]] ps from pb_reorder's over both corners, [lindex $best 0] leaf"
  }

  # Aim the top's registers
  # The return repeaters are sized first, and delay buffers ahead of the
  # tree's root make up what their sizes can't reach.
  set root [register_tree_root]
  set measure {expr {[mean_clock_arrival clk fast] + [mean_clock_arrival clk slow]}}
  size_return $measure $reorder_registers $update
  aim_delay [$root getName]/A clock_delay $measure $reorder_registers [instance_location $root] $update
  size_return $measure $reorder_registers $update
  puts "clock: top registers [format %+.1f [expr {([uplevel #0 $measure] - $reorder_registers) / 2}]] ps from pb_reorder's over both corners"

  # Keep the feeds as aimed
  # Repair would otherwise resize or move them.
  set_dont_touch [get_cells {reorder_clock_feed* register_clock_return* *clock_delay* *_clock_leaf}]
}

# Change the delay buffers ahead of a pin by a count
# A positive count adds buffers at the location, a negative one takes
# out those of the prefix that drive the pin in turn.
proc change_delay {load_pin prefix count location} {
  global delay_buffer
  set block [ord::get_db_block]
  lassign [split $load_pin /] inst_name pin_name
  for {set i 0} {$i < abs($count)} {incr i} {
    if {$count > 0} {
      insert_buffer -load_pins [get_pins $load_pin] -buffer_cell $delay_buffer -location $location \
        -buffer_name $prefix -net_name $prefix
      continue
    }
    set driver [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match $prefix* [[$driver getInst] getName]]} {
      return [expr {$count > 0 ? $i : -$i}]
    }
    remove_buffer [$driver getInst]
  }
  return $count
}

# Delay of one delay buffer on the trunk at a corner
proc delay_step {corner} {
  set steps {}
  foreach inst [get_cells -quiet *clock_delay*] {
    set name [get_full_name $inst]
    lappend steps [expr {[clock_arrival [get_pins $name/Y] $corner] - [clock_arrival [get_pins $name/A] $corner]}]
  }
  if {![llength $steps]} {
    error "clock: no delay buffer on the clock trunk to measure"
  }
  expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}
}

# Aim the partition clocks again on the extracted wires
# The estimates at global route put the trunk's end 30 to 40 ps late, so
# the partitions came out early once routed. The top's return repeaters
# are sized again on the extracted wires. Each group's delay and the
# top's are then corrected by a whole count of delay buffers at once, from the
# measured delay of one at each corner, because only a new route and
# extraction can time a change here. Every arrival is read before the
# first change, since a changed net loses its parasitics.
proc reaim_partition_clocks {} {
  set block [ord::get_db_block]
  set feeds [get_cells -quiet {reorder_clock_feed* register_clock_return* *clock_delay* *_clock_leaf}]
  if {[llength $feeds]} {
    unset_dont_touch $feeds
  }
  set reorder_registers 0.0
  set top_registers 0.0
  set step 0.0
  foreach corner {slow fast} {
    set step [expr {$step + [delay_step $corner]}]
    set group_view($corner) [read_latencies pb_group $corner]
    set reorder_view($corner) [read_latencies pb_reorder $corner]
    set reorder_registers [expr {$reorder_registers + [clock_arrival [get_pins u_reorder/clk] $corner] \
      + [dict get $reorder_view($corner) registers]}]
    set top_registers [expr {$top_registers + [mean_clock_arrival clk $corner]}]
  }

  # Count the buffers for each group
  set changes {}
  foreach g {0 1 2 3} {
    set registers 0.0
    foreach corner {slow fast} {
      set registers [expr {$registers + [clock_arrival [get_pins u_group$g/clk] $corner] + [dict get $group_view($corner) registers]}]
    }
    set box [[$block findInst u_group${g}_clock_leaf] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    lappend changes [list u_group${g}_clock_leaf/A u_group${g}_clock_delay [expr {round(($reorder_registers - $registers) / $step)}] $location]
    puts "clock: u_group$g registers [format %+.1f [expr {($registers - $reorder_registers) / 2}]] ps from pb_reorder's over both corners"
  }

  # Count the buffers for the top's registers
  # The return repeaters are sized on the extracted wires first.
  set measure {expr {[mean_clock_arrival clk fast] + [mean_clock_arrival clk slow]}}
  size_return $measure $reorder_registers {}
  set top_registers [uplevel #0 $measure]
  set root [register_tree_root]
  lappend changes [list [$root getName]/A clock_delay [expr {round(($reorder_registers - $top_registers) / $step)}] \
    [instance_location $root]]
  puts "clock: top registers [format %+.1f [expr {($top_registers - $reorder_registers) / 2}]] ps from pb_reorder's over both corners"

  # Change the delays
  foreach change $changes {
    lassign $change pin prefix count location
    set done [change_delay $pin $prefix $count $location]
    puts "clock: [format %+d $done] delay buffers ahead of $pin"
  }
  set_dont_touch [get_cells {reorder_clock_feed* register_clock_return* *clock_delay* *_clock_leaf}]
}
