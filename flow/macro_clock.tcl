# Macro clock branches

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin {corner fast}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrives at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Mean clock arrival at the macros of a branch
proc branch_arrival {pins {corner fast}} {
  set arrivals [lmap iterm $pins {clock_arrival [pin_of $iterm] $corner}]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# List the register tree's nets with the arrivals at their drivers
proc tree_nets {corners} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set box [$inst getBBox]
    set arrivals {}
    foreach corner $corners {
      dict set arrivals $corner [clock_arrival [get_pins [$inst getName]/Y] $corner]
    }
    lappend nets [list [[$inst findITerm Y] getNet] $arrivals [$box xCenter] [$box yCenter]]
  }
  return $nets
}

proc distance {inst x y} {
  set box [$inst getBBox]
  ord::dbu_to_microns [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
}

# Clock gate that a branch root drives, if any
proc branch_gate {root} {
  if {[is_clock_gate $root]} {
    return ""
  }
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Sizes of a branch
# A size is the root's cell, and in a gated branch the gate's cell as well.
# The gate's delay grows from the fast to the slow corner by a share that
# depends on its threshold voltage, so the gate cells trade the lead at one
# corner against the other.
proc branch_sizes {root} {
  global macro_clock_buffers macro_gate_cells
  if {[is_clock_gate $root]} {
    return $macro_gate_cells
  }
  if {[branch_gate $root] eq ""} {
    return $macro_clock_buffers
  }
  set sizes {}
  foreach gate $macro_gate_cells {
    foreach master $macro_clock_buffers {
      lappend sizes [list $master $gate]
    }
  }
  return $sizes
}

proc branch_size {root} {
  set size [list [[$root getMaster] getName]]
  set gate [branch_gate $root]
  if {$gate ne ""} {
    lappend size [[$gate getMaster] getName]
  }
  return $size
}

proc resize {inst master} {
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
}

proc set_branch_size {root size} {
  resize $root [lindex $size 0]
  if {[llength $size] > 1} {
    resize [branch_gate $root] [lindex $size 1]
  }
}

proc hang {root net size} {
  set input [root_input $root]
  $input disconnect
  $input connect $net
  set_branch_size $root $size
}

proc is_clock_gate {inst} {
  expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

# Clock input of a branch root, a buffer or a clock gate
proc root_input {root} {
  $root findITerm [expr {[is_clock_gate $root] ? "CLK" : "A"}]
}

# Clock gate that is a branch root itself
# Such a gate drives leaves of its own and hangs on the register tree
# without a driver ahead of it.
proc is_gate_root {inst} {
  if {![is_clock_gate $inst]} {
    return 0
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL"} {
    set driver [$clock_net getFirstOutput]
    if {$driver ne "NULL" && [string match macro_clock_*_driver* [[$driver getInst] getName]]} {
      return 0
    }
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    return 0
  }
  foreach iterm [$gated_net getITerms] {
    if {[string match macro_clock_*_leaf* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Leaf inputs on a driver's net, through a clock gate where one stands
proc leaf_inputs {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_clock_gate [$iterm getInst]]} {
      lappend inputs {*}[leaf_inputs [[[$iterm getInst] findITerm GCLK] getNet]]
    } else {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Rebuild the branches from a saved database
# Each driver's leaves are named after its side or clock gate, and each
# leaf drives the clock pins of one macro. A gate that is its own root
# drives its leaves directly.
proc macro_branches {} {
  global macro_clock_pins
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_clock_*_driver* [$inst getName]]} {
      set output Y
    } elseif {[is_gate_root $inst]} {
      set output GCLK
    } else {
      continue
    }
    set pins {}
    foreach leaf_input [leaf_inputs [[$inst findITerm $output] getNet]] {
      foreach iterm [[[[$leaf_input getInst] findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [[[$iterm getInst] getMaster] isBlock]} {
          lappend pins $iterm
        }
      }
    }
    dict set branches $inst $pins
  }
  return $branches
}

# Move a driver halfway from its own place to its tree net's driver
# The long wire then hangs on the strong macro driver rather than on a
# tree net that many registers share.
proc approach {root} {
  global home
  set tree_box [[[[[root_input $root] getNet] getFirstOutput] getInst] getBBox]
  lassign [dict get $home $root] x y
  $root setLocation [expr {($x + [$tree_box xCenter]) / 2}] [expr {($y + [$tree_box yCenter]) / 2}]
}

# Corners that the branches are aimed at
# A level that lists no corners is aimed on the fast corner, where hold
# binds. Long wires take the same time at both corners while cells speed
# up, so a branch that meets its lead on one corner can lose it on the
# other, and a level that needs the lead at both lists both.
proc aim_corners {} {
  global macro_clock_corners
  if {[info exists macro_clock_corners]} {
    return $macro_clock_corners
  }
  return fast
}

# Miss of a branch arrival against its aim
# A level can weigh a branch that trails its aim above one that leads by
# as much, where the hold of the macros' inputs binds.
proc aim_miss {arrival target} {
  global macro_clock_late_weight
  if {![info exists macro_clock_late_weight] || $arrival <= $target} {
    return [expr {abs($arrival - $target)}]
  }
  expr {$macro_clock_late_weight * ($arrival - $target)}
}

# Aim the branches at the registers' mean arrival, less the lead
# Each root size is timed first on the present tree net, or on the
# nearest one for a root not yet hung. Each round then picks the tree
# net and the root size whose misses, summed over the corners, are the
# smallest, among nets close enough to keep the wire to the root short,
# and the next round corrects the estimate by what this one missed. The
# update script brings the parasitics up to date after a change.
proc aim_macro_branches {branches update} {
  global macro_clock_lead macro_tap_reach
  set corners [aim_corners]
  set nets [tree_nets $corners]
  set size_count 0
  dict for {root pins} $branches {
    set size_count [expr {max($size_count, [llength [branch_sizes $root]])}]
    set net [[root_input $root] getNet]
    if {$net eq "NULL"} {
      set net [lindex [lsort -real -index 1 [lmap candidate $nets {
        list [lindex $candidate 0] [distance $root [lindex $candidate 2] [lindex $candidate 3]]
      }]] 0 0]
    }
    dict set tap $root [lsearch -inline -index 0 $nets $net]
    foreach corner $corners {
      dict set missed $root $corner 0.0
    }
  }

  # Time each branch size on its tap
  # A branch with fewer sizes than another keeps its last one meanwhile.
  for {set index 0} {$index < $size_count} {incr index} {
    dict for {root pins} $branches {
      set sizes [branch_sizes $root]
      dict set timed $root [lindex $sizes [expr {min($index, [llength $sizes] - 1)}]]
      hang $root [lindex [dict get $tap $root] 0] [dict get $timed $root]
    }
    uplevel #0 $update
    dict for {root pins} $branches {
      foreach corner $corners {
        set tap_arrival [dict get [lindex [dict get $tap $root] 1] $corner]
        dict set delay $root [dict get $timed $root] $corner [expr {[branch_arrival $pins $corner] - $tap_arrival}]
      }
    }
  }

  # Pick tap and size
  foreach round {1 2 3} {
    foreach corner $corners {
      dict set target $corner [expr {[mean_clock_arrival clk $corner] - $macro_clock_lead}]
    }
    set nets [tree_nets $corners]
    dict for {root pins} $branches {
      set best {}
      foreach net $nets {
        lassign $net tree_net arrivals x y
        if {[distance $root $x $y] > $macro_tap_reach} continue
        foreach size [branch_sizes $root] {
          set guess {}
          set miss 0.0
          foreach corner $corners {
            set value [expr {[dict get $arrivals $corner] + [dict get $delay $root $size $corner] + [dict get $missed $root $corner]}]
            dict set guess $corner $value
            set miss [expr {$miss + [aim_miss $value [dict get $target $corner]]}]
          }
          if {$best eq "" || $miss < [lindex $best 3]} {
            set best [list $tree_net $size $guess $miss]
          }
        }
      }
      hang $root {*}[lrange $best 0 1]
      dict set guessed $root [lindex $best 2]
    }
    uplevel #0 $update
    dict for {root pins} $branches {
      foreach corner $corners {
        set miss [expr {[branch_arrival $pins $corner] - [dict get $guessed $root $corner]}]
        dict set missed $root $corner [expr {[dict get $missed $root $corner] + $miss}]
      }
    }
  }
}

# Size each root again on the extracted wires
# Only the sizes change, so the wires stay where they are and the
# extracted parasitics still time the branch closely. The caller legalizes
# and routes the roots that changed.
proc trim_macro_branches {branches} {
  global macro_clock_lead
  set corners [aim_corners]
  foreach corner $corners {
    dict set target $corner [expr {[mean_clock_arrival clk $corner] - $macro_clock_lead}]
  }
  set changed {}
  dict for {root pins} $branches {
    set present [branch_size $root]
    set best {}
    foreach size [lsort -unique [concat [list $present] [branch_sizes $root]]] {
      set_branch_size $root $size
      set miss 0.0
      foreach corner $corners {
        set miss [expr {$miss + [aim_miss [branch_arrival $pins $corner] [dict get $target $corner]]}]
      }
      if {$best eq "" || $miss < [lindex $best 1] - 0.5} {
        set best [list $size $miss]
      }
    }
    set_branch_size $root [lindex $best 0]
    if {[lindex $best 0] ne $present} {
      lappend changed $root
    }
    puts "[$root getName]: [join [lindex $best 0] { and }], [format %.1f [lindex $best 1]] ps missed over [join $corners { and }]"
  }
  return $changed
}

# Report the macro clock arrivals against the registers' mean
proc report_macro_clocks {branches stage} {
  global build
  set report [open $build/reports/$stage.macros w]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    puts $report "$corner corner, mean register arrival [format %.1f $mean] ps"
    set offsets {}
    dict for {root pins} $branches {
      foreach iterm $pins {
        set arrival [clock_arrival [pin_of $iterm] $corner]
        lappend offsets [expr {$arrival - $mean}]
        puts $report [format "  %-60s %7.1f ps %+6.1f ps from the mean" [get_full_name [pin_of $iterm]] $arrival [expr {$arrival - $mean}]]
      }
    }
    puts "$stage: $corner macro clocks [format %+.1f [tcl::mathfunc::min {*}$offsets]] to [format %+.1f [tcl::mathfunc::max {*}$offsets]] ps from the register mean of [format %.1f $mean] ps"
  }
  close $report
}
