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

proc hang {root net master} {
  set input [$root findITerm A]
  $input disconnect
  $input connect $net
  if {[[$root getMaster] getName] ne $master} {
    $root swapMaster [[ord::get_db] findMaster $master]
  }
}

# Rebuild the branches from a saved database
# Each driver's leaves are named after its side, and each leaf drives the
# clock pins of one macro.
proc macro_branches {} {
  global macro_clock_pins
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match macro_clock_*_driver* [$inst getName]]} continue
    set pins {}
    foreach leaf_input [[[$inst findITerm Y] getNet] getITerms] {
      if {![$leaf_input isInputSignal]} continue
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
  set tree_box [[[[[$root findITerm A] getNet] getFirstOutput] getInst] getBBox]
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

# Aim the branches at the registers' mean arrival, less the lead
# Each root size is timed first on the present tree net, or on the
# nearest one for a root not yet hung. Each round then picks the tree
# net and the root size whose misses, summed over the corners, are the
# smallest, among nets close enough to keep the wire to the root short,
# and the next round corrects the estimate by what this one missed. The
# update script brings the parasitics up to date after a change.
proc aim_macro_branches {branches update} {
  global macro_clock_buffers macro_clock_lead macro_tap_reach
  set corners [aim_corners]
  set nets [tree_nets $corners]
  dict for {root pins} $branches {
    set net [[$root findITerm A] getNet]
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

  # Time each root size on its tap
  foreach master $macro_clock_buffers {
    dict for {root pins} $branches {
      hang $root [lindex [dict get $tap $root] 0] $master
    }
    uplevel #0 $update
    dict for {root pins} $branches {
      foreach corner $corners {
        set tap_arrival [dict get [lindex [dict get $tap $root] 1] $corner]
        dict set delay $root $master $corner [expr {[branch_arrival $pins $corner] - $tap_arrival}]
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
        foreach master $macro_clock_buffers {
          set guess {}
          set miss 0.0
          foreach corner $corners {
            set value [expr {[dict get $arrivals $corner] + [dict get $delay $root $master $corner] + [dict get $missed $root $corner]}]
            dict set guess $corner $value
            set miss [expr {$miss + abs($value - [dict get $target $corner])}]
          }
          if {$best eq "" || $miss < [lindex $best 3]} {
            set best [list $tree_net $master $guess $miss]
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
# Only the root's size changes, so its wires stay where they are and the
# extracted parasitics still time it closely. The caller legalizes and
# routes the roots that changed.
proc trim_macro_branches {branches} {
  global macro_clock_buffers macro_clock_lead
  set corners [aim_corners]
  foreach corner $corners {
    dict set target $corner [expr {[mean_clock_arrival clk $corner] - $macro_clock_lead}]
  }
  set changed {}
  dict for {root pins} $branches {
    set present [[$root getMaster] getName]
    set best {}
    foreach master [lsort -unique [concat $present $macro_clock_buffers]] {
      $root swapMaster [[ord::get_db] findMaster $master]
      set miss 0.0
      foreach corner $corners {
        set miss [expr {$miss + abs([branch_arrival $pins $corner] - [dict get $target $corner])}]
      }
      if {$best eq "" || $miss < [lindex $best 1] - 0.5} {
        set best [list $master $miss]
      }
    }
    $root swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    if {[lindex $best 0] ne $present} {
      lappend changed $root
    }
    puts "[$root getName]: [lindex $best 0], [format %.1f [lindex $best 1]] ps missed over [join $corners { and }]"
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
