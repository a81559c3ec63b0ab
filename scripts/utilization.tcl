# Partition utilization

set level $::env(LEVEL)
set target $::env(TARGET_PCT)
set tolerance $::env(TOLERANCE_PCT)
set report_path $::env(REPORT)
source flow/$level/settings.tcl

# Read the layout
# A DEF comes with the kit's LEFs, and a database stands alone.
if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  set source $::env(DEF)
} else {
  read_db $::env(DATABASE)
  set source $::env(DATABASE)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "utilization: $source holds no design"
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Sum cell areas
# Tap cells are physical only, so they stay out of the cell area and are
# shown apart.
set cell_area 0.0
set tap_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Measure the keep-outs
# Each macro's outline grows by its halo and is clipped to the core.
# Overlapping keep-outs count once, by summing the covered height of each
# vertical slab between keep-out edges.
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
}
set edges [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set keepout_area 0.0
for {set i 0} {$i + 1 < [llength $edges]} {incr i} {
  set left [lindex $edges $i]
  set right [lindex $edges [expr {$i + 1}]]
  set spans {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $left && $x1 >= $right} {
      lappend spans [list $y0 $y1]
    }
  }
  set covered 0
  set top -1
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    set y0 [expr {max($y0, $top)}]
    if {$y1 > $y0} {
      incr covered [expr {$y1 - $y0}]
      set top $y1
    }
  }
  set keepout_area [expr {$keepout_area + [microns [expr {$right - $left}]] * [microns $covered]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area [expr {$core_area - $keepout_area}]
if {$free_area <= 0} {
  error "utilization: the keep-outs cover the whole core of $source"
}

# Judge against the target
set utilization [expr {100.0 * $cell_area / $free_area}]
set with_taps [expr {100.0 * ($cell_area + $tap_area) / $free_area}]
set verdict [expr {abs($utilization - $target) <= $tolerance ? "pass" : "FAIL"}]

set report [open $report_path w]
puts $report "Utilization of $level"
puts $report ""
puts $report "Layout                $source"
puts $report "Core                  [format %10.1f $core_area] um2"
puts $report "Macros with halos     [format %10.1f $keepout_area] um2 ([llength $macros] macros, halo $macro_halo um)"
puts $report "Free core             [format %10.1f $free_area] um2"
puts $report "Standard cells        [format %10.1f $cell_area] um2"
puts $report "Tap cells             [format %10.1f $tap_area] um2"
puts $report "Utilization           [format %10.1f $utilization] % (with taps [format %.1f $with_taps] %)"
puts $report "Target                [format %10.1f $target] % within $tolerance points"
puts $report "Verdict               $verdict"
close $report

puts "utilization: $level [format %.1f%% $utilization] of [format %.1f $free_area] um2 free core, with taps [format %.1f%% $with_taps], target $target% within $tolerance points: $verdict"
if {$verdict ne "pass"} {
  error "utilization: $level misses its target"
}
