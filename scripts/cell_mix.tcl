# Hold buffer and SLVT shares

set level $::env(LEVEL)
set hold_limit $::env(HOLD_LIMIT_PCT)
set slvt_limit $::env(SLVT_LIMIT_PCT)
set report_path $::env(REPORT)

# Hold repair names every cell it inserts after this prefix
set hold_pattern {^hold\d+$}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc physical_only {master} {
  expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

# Count the logic cells of the loaded layout
# Macros, taps and fill stay out of every count, which leaves the
# smallest base for both shares. Spare cells and their ties are counted
# apart, because as standard threshold cells of no function they would
# only dilute both shares.
proc count_cells {} {
  global hold_pattern
  set counts [dict create cells 0 area 0.0 slvt 0 hold 0 hold_area 0.0 spares 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spares
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      dict incr counts slvt
    }
    if {[regexp $hold_pattern [$inst getName]]} {
      dict incr counts hold
      dict set counts hold_area [expr {[dict get $counts hold_area] + $area}]
    }
  }
  return $counts
}

# Read the layout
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
if {[ord::get_db_block] eq "NULL"} {
  error "cell mix: $source holds no design"
}
set counts [count_cells]
if {[dict get $counts cells] == 0} {
  error "cell mix: $source holds no standard cells"
}

# Check the name pattern before any repair
# No cell may match it there, or the pattern would count cells that hold
# repair did not insert.
if {[info exists ::env(BEFORE_REPAIR)]} {
  puts "cell mix: $level has [dict get $counts hold] cells named like hold buffers before repair"
  if {[dict get $counts hold]} {
    error "cell mix: $source already holds [dict get $counts hold] cells that match $hold_pattern"
  }
  exit 0
}

# Judge the shares
set failures {}
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
if {$slvt_share > $slvt_limit} {
  lappend failures "SLVT share [format %.1f%% $slvt_share] exceeds $slvt_limit%"
}
set hold_repaired [expr {$::env(HOLD_REPAIRED) eq "1"}]
set hold_share [expr {100.0 * [dict get $counts hold_area] / [dict get $counts area]}]
if {!$hold_repaired} {
  set hold_text "not measured, the layout is from before hold repair"
  lappend failures "no layout after hold repair"
} else {
  set hold_text "[format %.2f%% $hold_share] ([dict get $counts hold] cells, [format %.1f [dict get $counts hold_area]] um2)"
  if {$hold_share > $hold_limit} {
    lappend failures "hold buffer share [format %.2f%% $hold_share] exceeds $hold_limit%"
  }
}

set report [open $report_path w]
puts $report "Cell mix of $level"
puts $report ""
puts $report "Layout                $source"
puts $report "Logic cells           [dict get $counts cells], [format %.1f [dict get $counts area]] um2"
puts $report "SLVT cells            [dict get $counts slvt], [format %.2f%% $slvt_share] of the cells, limit $slvt_limit%"
puts $report "Hold buffers          $hold_text, limit $hold_limit% of the area"
puts $report "Spare cells           [dict get $counts spares] with their ties, outside both shares"
puts $report "Verdict               [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "pass"}]"
close $report

puts "cell mix: $level SLVT [format %.2f%% $slvt_share] of [dict get $counts cells] cells (limit $slvt_limit%), hold buffers $hold_text (limit $hold_limit%), [dict get $counts spares] spare cells apart"
if {[llength $failures]} {
  error "cell mix: $level: [join $failures {; }]"
}
