# Power breakdown of a level

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set out_dir $::env(OUT_DIR)
source scripts/check_setup.tcl
file mkdir $out_dir

# Take tcllib from where tclsh finds it
# The layout tool's Tcl starts with an empty package path.
lappend auto_path {*}[exec tclsh << {puts $auto_path}]
package require json

# Read a figure of a sign-off run
# A report that can't be parsed, or that lacks the figure, stops the
# breakdown, because a partition left at zero would pass for an idle one.
proc run_figure {run_dir figure} {
  set path $run_dir/report.json
  require_files power [list $path]
  set file [open $path]
  set text [read $file]
  close $file
  if {[catch {dict get [json::json2dict $text] checks power figures $figure value} value]
      || ![string is double -strict $value]} {
    puts "power: no power figure $figure in $path"
    error "power: $path cannot be parsed"
  }
  return $value
}

# Take the sign-off figures
# At the top, each partition instance counts with the power of its own
# run, as the sign-off power check counts it.
set signoff_mw [run_figure $level_dir power_mw]
set window_ns [run_figure $level_dir workload_ns]
set partition_mw {}
if {$level eq "pb_top"} {
  foreach partition {pb_group pb_reorder} {
    set partition_dir [string map [list LEVEL $partition] $::env(LEVEL_PATTERN)]
    dict set partition_mw $partition [run_figure $partition_dir power_mw]
    puts "power: $partition counts [format %.2f [dict get $partition_mw $partition]] mW from $partition_dir"
  }
}

# Name the inputs
# The layout, the typical parasitics and the workload activity are the
# ones that the sign-off power check used, so the totals here match its
# figure less the macro estimates that it adds per instance.
set layout $::env(DEF)
set parasitics $level_dir/parasitics/TT.spef
set activity $level_dir/activity/activity.tcl
set partition_views {}
foreach partition [dict keys $partition_mw] {
  lappend partition_views $::env(BUILD_DIR)/$partition/${partition}_typical.lib $::env(BUILD_DIR)/$partition/$partition.lef
}
require_files power [concat $layout $parasitics $activity constraints/$level.func.sdc $partition_views]

# Read the typical corner
foreach vt {RVT LVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $library_dir/$macro.lib
}
foreach {view lef} $partition_views {
  read_liberty $view
}
set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
foreach {view lef} $partition_views {
  read_lef $lef
}
read_def $layout
puts "power: $level read from $layout"

# Read parasitics and constraints
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# Annotate the workload
# The activity file gives transitions per second and calls two setters by
# name. They are mapped onto set_power_activity, whose -density the router
# takes per picosecond.
namespace eval ::so {}
proc sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
}
proc sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
}
source $activity
puts "power: activity from $activity"

# Report the tool's own groups
report_power -digits 4 > $out_dir/$level.groups.rpt
puts "power: groups in $out_dir/$level.groups.rpt"

# Sort every leaf instance into a kind
# A buffer or inverter counts as clock tree when a clock reaches its
# input. Registers are found from their Liberty clock pins.
proc instance_kind {inst} {
  set cell [get_property $inst ref_name]
  if {[dict exists $::partition_mw $cell]} { return partition }
  if {[string match fake* $cell]} { return macro }
  if {[string match ICG* $cell]} { return clock_gate }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      return register
    }
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} { return clock_tree }
    }
  }
  return logic
}

proc instance_mw {inst} {
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  return [expr {$total * 1e3}]
}

# Group instances by kind and by hierarchy
# The database is flat, so the hierarchy is the instance name up to its
# first dot, with the return buffer macros of a group counted apart.
set kinds {macro 0.0 clock_gate 0.0 register 0.0 clock_tree 0.0 logic 0.0}
if {[dict size $partition_mw]} { dict set kinds partition 0.0 }
set blocks {}
set registers {}
set macros {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} continue
  set name [string map {\\ {}} [get_full_name $inst]]
  set kind [instance_kind $inst]
  if {$kind eq "partition"} {
    set power [dict get $partition_mw $cell]
  } else {
    set power [instance_mw $inst]
  }
  dict set kinds $kind [expr {[dict get $kinds $kind] + $power}]
  set block [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
  if {$kind eq "macro"} { append block " macros" }
  if {$kind eq "partition"} { set block "$name ($cell run)" }
  if {![dict exists $blocks $block]} { dict set blocks $block 0.0 }
  dict set blocks $block [expr {[dict get $blocks $block] + $power}]
  if {$kind eq "register"} { lappend registers $inst }
  if {$kind eq "macro"} { lappend macros $inst }
}

# Count idle and enabled registers
# A register whose output changes in fewer than one cycle in a hundred is
# clocked with nothing new to capture. Synthesis names a register with a
# load enable after its DFFE cell, and maps it to a flop with a hold mux.
set clock_rate [lindex $::so::activity(clk) 0]
set idle 0
set enabled 0
foreach inst $registers {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[string match {*DFFE*} $name] || [string match {*SDFFCE*} $name]} { incr enabled }
  set toggles 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} {
      set toggles [expr {max($toggles, [lindex $::so::activity($key) 0])}]
    }
  }
  if {$toggles < $clock_rate / 200.0} { incr idle }
}
set gated [llength [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]]

# Trace each register clock back through the tree
# The walk stops at a clock gate or at a cell that is no buffer or inverter.
proc behind_gate {inst} {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} continue
    for {set step 0} {$step < 64} {incr step} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} { return 0 }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} { return 0 }
      set cell [get_property [get_cells -of_objects $driver] ref_name]
      if {[string match ICG* $cell]} { return 1 }
      if {![regexp {^(BUF|INV|CKINV|HB)} $cell]} { return 0 }
      set pin [lindex [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] 0]
    }
  }
  return 0
}
set behind 0
foreach inst $registers { incr behind [behind_gate $inst] }

# Split register and macro power by pin
# Quieting every data pin leaves the power that the clock pins alone draw.
proc sum_mw {instances} {
  set total 0.0
  foreach inst $instances { set total [expr {$total + [instance_mw $inst]}] }
  return $total
}
set register_mw [sum_mw $registers]
set macro_mw [sum_mw $macros]
foreach inst [concat $registers $macros] {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
    set_power_activity -pins $pin -density 0 -duty 0
  }
}
set register_clock_mw [sum_mw $registers]
set macro_clock_mw [sum_mw $macros]

# Write the tables
set total [tcl::mathop::+ {*}[dict values $kinds]]
set report [open $out_dir/$level.rpt w]
puts $report "$level power on the workload, TT corner, in mW"
puts $report [format "activity of %.1f ns from %s, where sign-off gives %.2f mW" $window_ns $level_dir $signoff_mw]
if {$level ne "pb_top"} {
  puts $report "sign-off adds the macro estimates of the limits to the total below"
}
puts $report ""
puts $report [format "%-34s %9s %6s" hierarchy mW %]
foreach {block power} [lsort -stride 2 -index 1 -real -decreasing $blocks] {
  puts $report [format "%-34s %9.2f %6.1f" $block $power [expr {100 * $power / $total}]]
}
puts $report [format "%-34s %9.2f" total $total]
if {$level eq "pb_top"} {
  puts $report [format "%-34s %9.2f" "sign-off less this total" [expr {$signoff_mw - $total}]]
}
puts $report ""
puts $report [format "%-34s %9s %6s" kind mW %]
foreach {kind power} [lsort -stride 2 -index 1 -real -decreasing $kinds] {
  puts $report [format "%-34s %9.2f %6.1f" $kind $power [expr {100 * $power / $total}]]
}
puts $report ""
set clock_network [expr {[dict get $kinds clock_tree] + [dict get $kinds clock_gate] + $register_clock_mw}]
set rows [list \
  "clock tree buffers" [dict get $kinds clock_tree] \
  "clock gates" [dict get $kinds clock_gate] \
  "register clock pins" $register_clock_mw \
  "clock network" $clock_network \
  "register data" [expr {$register_mw - $register_clock_mw}] \
  "combinational data" [dict get $kinds logic] \
  "macro clock pins" $macro_clock_mw \
  "macro data pins" [expr {$macro_mw - $macro_clock_mw}]]
if {[dict exists $kinds partition]} {
  lappend rows "partitions, from their own runs" [dict get $kinds partition]
}
puts $report [format "%-34s %9s %6s" network mW %]
foreach {row power} $rows {
  puts $report [format "%-34s %9.2f %6.1f" $row $power [expr {100 * $power / $total}]]
}
puts $report ""
set count [llength $registers]
puts $report [format "%-34s %9s %6s" registers count %]
foreach {row number} [list "registers" $count "behind a clock gate" $behind \
    "with a load enable mux" $enabled "output idle under 1% of cycles" $idle] {
  puts $report [format "%-34s %9d %6.1f" $row $number [expr {100.0 * $number / $count}]]
}
puts $report [format "%-34s %9d" "clock gate cells" $gated]
close $report
puts "power: $level [format %.2f $total] mW in cells and macros, report in $out_dir/$level.rpt"
