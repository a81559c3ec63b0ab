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

# Aim the partition clocks
# Each group's clk pin is aimed at the fast corner, where hold binds, so
# that its return registers launch the return lead after that group's
# return buffers in pb_reorder capture. Each group's leaf buffer is then
# sized to trim what is left. The top's own registers are then aimed at
# the mean of the partitions' registers over both corners, by the delay
# buffers ahead of the register tree's root: the top's registers end as
# far ahead of that mean at one corner as behind it at the other, because
# the top's tree slows more from the fast to the slow corner than the
# trunk of pb_reorder.
proc aim_partition_clocks {update} {
  global return_lead leaf_buffers
  set block [ord::get_db_block]
  set db [ord::get_db]
  set feeds [get_cells -quiet {reorder_clock_feed* *clock_delay* *_clock_leaf}]
  if {[llength $feeds]} {
    unset_dont_touch $feeds
  }
  foreach corner {slow fast} {
    set group_view($corner) [read_latencies pb_group $corner]
    set reorder_view($corner) [read_latencies pb_reorder $corner]
  }
  set reorder_arrival [clock_arrival [get_pins u_reorder/clk]]
  set launch [dict get $group_view(fast) launch rt_data]

  foreach g {0 1 2 3} {
    set target [expr {$reorder_arrival + [buffer_latency $reorder_view(fast) $g] + $return_lead - $launch}]
    set leaf [$block findInst u_group${g}_clock_leaf]
    set box [$leaf getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    aim_delay u_group${g}_clock_leaf/A u_group${g}_clock_delay [list clock_arrival [get_pins u_group$g/clk]] \
      $target $location $update
    set best {}
    foreach master $leaf_buffers {
      $leaf swapMaster [$db findMaster $master]
      uplevel #0 $update
      set miss [expr {abs([clock_arrival [get_pins u_group$g/clk]] - $target)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $master $miss]
      }
    }
    $leaf swapMaster [$db findMaster [lindex $best 0]]
    uplevel #0 $update
    puts "clock: u_group$g/clk at [format %.1f [clock_arrival [get_pins u_group$g/clk]]] ps for a target of [format %.1f $target] ps on the fast corner, [lindex $best 0] leaf"
  }

  # Find the partitions' register mean at each corner
  foreach corner {slow fast} {
    set sum [expr {[clock_arrival [get_pins u_reorder/clk] $corner] + [dict get $reorder_view($corner) registers]}]
    foreach g {0 1 2 3} {
      set sum [expr {$sum + [clock_arrival [get_pins u_group$g/clk] $corner] + [dict get $group_view($corner) registers]}]
    }
    set partition_mean($corner) [expr {$sum / 5}]
  }

  # Walk from the port through the delay buffers to the tree's root
  set net [[$block findBTerm clk] getNet]
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match reorder_clock_feed* [[$iterm getInst] getName]]} {
        set next $iterm
      }
    }
    if {![string match clock_delay* [[$next getInst] getName]]} break
    set net [[[$next getInst] findITerm Y] getNet]
  }
  set port_box [[$block findBTerm clk] getBBox]
  set location [list [expr {[ord::dbu_to_microns [$port_box xCenter]] - 3.0}] 2.0]
  set measure [list expr "\[mean_clock_arrival clk fast\] + \[mean_clock_arrival clk slow\] - $partition_mean(slow)"]
  aim_delay [[$next getInst] getName]/A clock_delay $measure $partition_mean(fast) $location $update
  foreach corner {slow fast} {
    puts "clock: $corner top registers at [format %.1f [mean_clock_arrival clk $corner]] ps, partition registers at [format %.1f $partition_mean($corner)] ps"
  }

  # Keep the feeds as aimed
  # Repair would otherwise resize or move them.
  set_dont_touch [get_cells {reorder_clock_feed* *clock_delay* *_clock_leaf}]
}
