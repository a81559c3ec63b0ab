# Top detailed placement

source flow/top_setup.tcl
read_db $build/5_stitch.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Top routes on M2 to M7
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

set block [ord::get_db_block]

# Find the switching ports that have no buffer of their own
proc unbuffered_ports {} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} continue
    set cells {}
    foreach iterm [$net getITerms] {
      lappend cells [[[$iterm getInst] getMaster] getName]
    }
    if {[llength $cells] == 0 || [string match TIE* [lindex $cells 0]]} continue
    if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Buffer the ports
# The port buffering leaves out inputs held by case analysis (scan_en)
# and may leave out a reset, so each input that it leaves gets a buffer
# at its pin by name. The clock port gets the root of the tree instead.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach name [unbuffered_ports] {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "INPUT"} continue
  set pin [$bterm getBBox]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net \
    -location [list [ord::dbu_to_microns [$pin xCenter]] [ord::dbu_to_microns [$pin yCenter]]]
}
set unbuffered [unbuffered_ports]
if {[llength $unbuffered]} {
  error "place: [llength $unbuffered] ports without a buffer of their own, such as [lrange $unbuffered 0 9]"
}
puts "place: every switching port drives or is driven by a buffer of its own"

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_stage place
set hold [format %.1f [worst_slack -min]]
puts "place: hold WNS $hold ps with ideal clocks"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place.electrical

write_db $build/6_place.odb
write_def $build/place.def
write_verilog $build/place.v

# Measure utilization
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
}
set row_area [row_area $block]
set utilization [expr {100.0 * $cell_area / $row_area}]
puts "place: $cell_count cells, [format %.1f $cell_area] um2, [format %.1f%% $utilization] of the rows"

# Count SLVT cells
set slvt_count 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
puts "place: [format %.1f%% $slvt_share] of the cells are SLVT"

# Route globally for congestion
# The router writes the congestion report only where edges overflow.
file delete $build/reports/place.congestion
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place.congestion \
  -guide_file $build/reports/place.guide
set overflow 0
if {[file exists $build/reports/place.congestion]} {
  set overflow [llength [regexp -all -inline {violation type} [read [open $build/reports/place.congestion]]]]
}
puts "place: $overflow congested edges after global routing"

# Map the spine
# Each cut is a vertical line through the spine. Its demand is the number
# of horizontal route guides that cross it on a layer, and its capacity
# the layer's tracks over the spine's height.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp $group_pattern [$inst getName] -> group]} {
    dict set groups $group [$inst getBBox]
  }
}
set spine_bottom [[dict get $groups 2] yMax]
set spine_top [[dict get $groups 0] yMin]
set spine_west [[dict get $groups 2] xMin]
set spine_east [[dict get $groups 3] xMax]
set cut_step [ord::microns_to_dbu 20]
set cuts {}
for {set x [expr {$spine_west + $cut_step / 2}]} {$x < $spine_east} {incr x $cut_step} {
  lappend cuts $x
}
set horizontal_layers {M2 M4 M6}
set demand {}
set guides [open $build/reports/place.guide]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5} continue
  lassign $line x0 y0 x1 y1 layer_name
  if {$layer_name ni $horizontal_layers || $y1 <= $spine_bottom || $y0 >= $spine_top} continue
  foreach x $cuts {
    if {$x0 < $x && $x < $x1} {
      dict incr demand "$layer_name $x"
    }
  }
}
close $guides
set tech [ord::get_db_tech]
set spine_height [ord::dbu_to_microns [expr {$spine_top - $spine_bottom}]]
set map [open $build/reports/place.spine w]
puts $map [format "%-10s %s" "x um" [join [lmap layer_name $horizontal_layers {format %-16s $layer_name}] ""]]
set fullest 0.0
foreach x $cuts {
  set row [format "%-10.1f" [ord::dbu_to_microns $x]]
  foreach layer_name $horizontal_layers {
    set tracks [expr {int($spine_height / [ord::dbu_to_microns [[$tech findLayer $layer_name] getPitch]])}]
    set used [expr {[dict exists $demand "$layer_name $x"] ? [dict get $demand "$layer_name $x"] : 0}]
    set share [expr {100.0 * $used / $tracks}]
    if {$layer_name ne "M2"} {
      set fullest [expr {max($fullest, $share)}]
    }
    append row [format "%-16s" "$used/$tracks [format %.0f%% $share]"]
  }
  puts $map $row
}
close $map
puts "place: spine cuts use at most [format %.0f%% $fullest] of the M4 and M6 tracks, see reports/place.spine"

# Record figures
set metrics [open $build/reports/place.metrics w]
puts $metrics "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $metrics "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $metrics "hold_wns_ps $hold"
puts $metrics "cells $cell_count"
puts $metrics "cell_area_um2 [format %.1f $cell_area]"
puts $metrics "utilization_pct [format %.1f $utilization]"
puts $metrics "slvt_pct [format %.1f $slvt_share]"
puts $metrics "overflow $overflow"
puts $metrics "spine_track_use_pct [format %.0f $fullest]"
close $metrics
