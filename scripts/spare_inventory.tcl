# Spare cell inventory of a level

set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/spare_areas.tcl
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
  error "spare inventory: $source holds no design"
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Collect the spares by cluster
# Every spare must still be dont_touch and at standard threshold. A free
# spare has its output free and its inputs on a spare tie net. A spare
# that drives a net has been taken by a metal-only change, and its
# function is the net that it drives.
set kinds {}
set left {}
set used {}
set clusters {}
set faults {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {![regexp {^spare_(\d+)_(.+)$} $inst -> cluster role]} continue
  set inst [$block findInst $inst]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [$inst getName] $master [$box xCenter] [$box yCenter]]
  if {[string match tie_* $role]} {
    dict incr kinds "tie $master"
  } else {
    dict incr kinds $master
  }
  if {![$inst isDoNotTouch]} {
    lappend faults "[$inst getName] is not dont_touch"
  }
  if {![string match *_ASAP7_75t_R $master]} {
    lappend faults "[$inst getName] is $master, not a standard threshold cell"
  }
  set function ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ![string match tie_* $role] && [$iterm getNet] ne "NULL"} {
      set function [[$iterm getNet] getName]
    }
  }
  if {$function ne ""} {
    lappend used [list [$inst getName] $master $cluster $function]
    continue
  }
  if {![string match tie_* $role]} {
    dict incr left $master
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie_* [$net getName]])} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
    }
  }
}

# Count the used spares as logic for the reach
# They are renamed in this session only, so that the reach is measured to
# the spares that are left.
foreach entry $used {
  [$block findInst [lindex $entry 0]] rename "used_[lindex $entry 0]"
}
if {![dict size $clusters]} {
  error "spare inventory: $source has no spare cells"
}

# Measure the reach
# Every logic cell of the level is held to the limit, wherever it stands.
set reach [spare_reach $block $spare_reach_limit]
set far [dict get $reach far]
foreach cell $far {
  lassign $cell name master x y distance area
  lappend faults "$name ($master, $area, [format {%.1f, %.1f} $x $y]) lies [format %.1f $distance] um from the nearest spare, over the limit of $spare_reach_limit um"
}

# Write the inventory
set out [open $::env(OUT) w]
puts $out "level $level"
puts $out "layers M1-$top_routing_layer"
puts $out "limit $spare_reach_limit"
puts $out "reach [format %.1f [dict get $reach worst]]\t[dict get $reach cells]\t[dict get $reach worst_cell]"
dict for {area figures} [dict get $reach areas] {
  lassign $figures count worst
  puts $out "area $area\t$count\t[format %.1f $worst]"
}
foreach cell $far {
  lassign $cell name master x y distance area
  puts $out "far $name\t$master\t$area\t[format %.1f $x]\t[format %.1f $y]\t[format %.1f $distance]"
}
dict for {kind count} $kinds {
  puts $out "kind $kind\t$count"
}
dict for {kind count} $left {
  puts $out "left $kind\t$count"
}
foreach entry $used {
  puts $out "used [lindex $entry 0]\t[join [lrange $entry 1 end] \t]"
}
dict for {cluster members} $clusters {
  set x 0.0
  set y 0.0
  set ties {}
  set cells {}
  foreach member $members {
    lassign $member name master cx cy
    set x [expr {$x + [microns $cx]}]
    set y [expr {$y + [microns $cy]}]
    if {[string match *_tie_* $name]} {
      lappend ties $name
    } else {
      lappend cells $master
    }
  }
  set count [llength $members]
  puts $out "cluster $cluster\t[format %.1f [expr {$x / $count}]]\t[format %.1f [expr {$y / $count}]]\t[llength $cells]\t[join $ties { }]"
}
close $out

set tie_count 0
dict for {kind count} $kinds {
  if {[string match "tie *" $kind]} {
    incr tie_count $count
  }
}
puts "spare inventory: $level [llength $used] spares used, [expr {[tcl::mathop::+ {*}[dict values $kinds]] - $tie_count}] spares and $tie_count tie cells in [dict size $clusters] clusters"
puts "spare inventory: $level [dict get $reach cells] logic cells, the farthest [format %.1f [dict get $reach worst]] um from a spare ([dict get $reach worst_cell]), [llength $far] beyond $spare_reach_limit um"
dict for {area figures} [dict get $reach areas] {
  lassign $figures count worst
  puts "spare inventory: $level $area, $count logic cells, the farthest [format %.1f $worst] um from a spare"
}
foreach fault [lrange $faults 0 9] {
  puts "spare inventory: FAIL $fault"
}
if {[llength $faults]} {
  error "spare inventory: $level has [llength $faults] faults"
}
