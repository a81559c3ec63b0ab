# Scan enable tree

# Cells of the tree
# Leaves drive up to scan_enable_fanout loads, branches up to eight
# leaves or branches. The tree is sized for the 10 ns shift, so its
# insertion delay does not matter and the cells are the smallest that
# hold the slew limit over the spans they drive.
set scan_enable_leaf BUFx4_ASAP7_75t_R
set scan_enable_branch BUFx8_ASAP7_75t_R
set scan_enable_branch_fanout 8

# Slew target of the tree
# The tree is repaired to 0.22 ns on placement estimates, so that the
# kit's 0.32 ns holds at every load after routing and extraction.
set scan_enable_max_slew 220

# Split pins into groups of at most size by cutting the longer span
# Each cut divides the pins in proportion to the groups on either side,
# so that groups come out nearly full.
proc split_by_place {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set cut [expr {($count * ($groups / 2) + $groups / 2) / $groups}]
  return [concat [split_by_place [lrange $items 0 [expr {$cut - 1}]] $size] \
    [split_by_place [lrange $items $cut end] $size]]
}

# Place a buffer at the centre of its loads, inside the core
proc place_tree_buffer {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Buffers and nets of the tree below a net
proc scan_enable_tree {net} {
  set nets [list $net]
  set insts {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      lappend insts $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $nets $insts]
}

# Build the tree
# Every load of scan_en is grouped by place: scan flops, clock gates and
# the partitions' scan_en pins alike. Groups of loads get a leaf each, and
# groups of leaves a branch, until one buffer beside the port drives the
# rest.
proc build_scan_enable_tree {} {
  global scan_enable_leaf scan_enable_branch scan_enable_branch_fanout scan_enable_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port [$block findBTerm scan_en]
  set port_net [$port getNet]

  # Remove the buffers that placement's repair put on scan_en
  # A load behind an odd number of inverters would see scan_en inverted,
  # and stops the stage.
  set nets [list [list $port_net 0]]
  set insts {}
  set loads {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master]} {
        if {$inverted} {
          error "scan enable: [$inst getName] sees scan_en inverted"
        }
        lappend loads $iterm
        continue
      }
      lappend insts $inst
      set output [[$inst findITerm Y] getNet]
      lappend nets [list $output [expr {$inverted ^ [string match INV* $master]}]]
    }
  }
  foreach inst $insts {
    odb::dbInst_destroy $inst
  }
  foreach entry [lrange $nets 1 end] {
    odb::dbNet_destroy [lindex $entry 0]
  }
  foreach iterm $loads {
    $iterm connect $port_net
  }
  puts "scan enable: [llength $insts] buffers and inverters of placement removed"

  # Place each load where it will stand at clock tree synthesis
  # The tree builder moves a clock gate to the middle of the registers
  # that it gates, up to 190 um from where placement left it, so a gate
  # joins the leaf at that middle.
  set items {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [lmap pin [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$pin isInputSignal] ? [$pin getInst] : [continue]}
      }]
      if {[llength $gated]} {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $gated {[$sink getBBox] xCenter}]] / [llength $gated]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $gated {[$sink getBBox] yCenter}]] / [llength $gated]}]
      }
    }
    lappend items [list $iterm $x $y]
  }
  set load_count [llength $items]

  set level 0
  set counts {}
  while {$level == 0 || [llength $items] > $scan_enable_branch_fanout} {
    set size [expr {$level == 0 ? $scan_enable_fanout : $scan_enable_branch_fanout}]
    set master [$db findMaster [expr {$level == 0 ? $scan_enable_leaf : $scan_enable_branch}]]
    set next {}
    set index 0
    foreach group [split_by_place $items $size] {
      set name scan_enable_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm Y] connect $net
      set x 0
      set y 0
      foreach item $group {
        lassign $item iterm item_x item_y
        $iterm disconnect
        $iterm connect $net
        incr x $item_x
        incr y $item_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      place_tree_buffer $inst $x $y
      [$inst findITerm A] connect $port_net
      lappend next [list [$inst findITerm A] $x $y]
      incr index
    }
    lappend counts [llength $next]
    set items $next
    incr level
  }

  # Drive the top of the tree from beside the port
  set root [odb::dbInst_create $block [$db findMaster $scan_enable_branch] scan_enable_root]
  set root_net [odb::dbNet_create $block scan_enable_root_net]
  [$root findITerm Y] connect $root_net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  set pin [$port getBBox]
  place_tree_buffer $root [$pin xCenter] [$pin yCenter]
  puts "scan enable: $load_count loads, [join $counts { then }] buffers by level, and a root"
}

# Repair the tree in shift
# The repair sees scan_en switch, with every net and cell outside the
# tree held, so that no functional path changes. The tree is then held
# itself, so that the repairs of later stages in the functional mode,
# where scan_en is constant, leave it as built.
proc repair_scan_enable_tree {{prefix ""}} {
  global level platform scan_enable_max_slew dont_use_cells
  set block [ord::get_db_block]
  lassign [scan_enable_tree [$block findNet scan_en]] tree_nets tree_insts
  foreach net $tree_nets {
    $net setDoNotTouch 0
  }
  foreach inst $tree_insts {
    $inst setDoNotTouch 0
  }
  set held_nets {}
  set held_insts {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && [lsearch -exact $tree_nets $net] < 0} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && [lsearch -exact $tree_insts $inst] < 0} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }

  read_sdc constraints/$level.shift.sdc
  set_dont_use $dont_use_cells
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 0 [get_ports scan_en]
  set_max_transition $scan_enable_max_slew [current_design]
  source $platform/setRC.tcl
  estimate_parasitics -placement
  report_scan_enable_tree ${prefix}before
  repair_design

  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  lassign [scan_enable_tree [$block findNet scan_en]] tree_nets tree_insts
  foreach net $tree_nets {
    $net setDoNotTouch 1
  }
  foreach inst $tree_insts {
    $inst setDoNotTouch 1
  }
  estimate_parasitics -placement
  report_scan_enable_tree ${prefix}after
  puts "scan enable: [llength $tree_insts] buffers hold [llength $tree_nets] nets"
}

# Report the worst slew and the insertion delay at the loads
proc report_scan_enable_tree {stage} {
  global build
  set block [ord::get_db_block]
  lassign [scan_enable_tree [$block findNet scan_en]] tree_nets tree_insts
  set worst_slew 0.0
  set worst_pin ""
  set loads {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[lsearch -exact $tree_insts $inst] >= 0} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lappend loads $pin
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts "scan enable $stage: [llength $loads] loads, worst slew [format %.1f $worst_slew] ps at $worst_pin"
  report_checks -path_delay max -through [get_ports scan_en] -to $loads -fields {slew cap fanout} \
    > $build/reports/scan_enable_$stage.timing
  report_checks -path_delay min -through [get_ports scan_en] -to $loads -fields {slew cap fanout} \
    >> $build/reports/scan_enable_$stage.timing
}
