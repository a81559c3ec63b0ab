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

# Buffer the bare nets at the channel mouths
# The return pins of pb_reorder load each return with 13 fF of macro
# pins, too much for the port buffers of the groups over the channel
# beside pb_reorder, and the dispatch nets back to the groups came near
# the slew limit too. One repeater for each bare net stands at the
# spine's east end, level with the group's pin, where the channel begins, so
# that no repair chain enters the channel.
set reorder_box [[$block findInst u_reorder] getBBox]
set mouth_x [expr {[ord::dbu_to_microns [$reorder_box xMin]] - $partition_halo - 1.5}]
set repeated 0
set bare {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {![$net isDoNotTouch] || $driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
  set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set group_pin [expr {[[[$driver getInst] getMaster] getName] eq "pb_group" ? $driver : $load}]
  lappend bare [list $net [ord::dbu_to_microns [[$group_pin getBBox] yCenter]]]
}
foreach entry $bare {
  lassign $entry net pin_y
  set name [$net getName]
  unset_dont_touch [get_nets $name]
  set buffer [insert_buffer -net $name -buffer_cell $return_buffer -buffer_name return_repeater -net_name return_repeater \
    -location [list $mouth_x [expr {$pin_y < 120 ? $pin_y + 3.0 : $pin_y - 3.0}]]]
  set repeater [$block findInst [get_full_name $buffer]]
  set_dont_touch [list [get_nets $name] [get_nets [[[$repeater findITerm Y] getNet] getName]]]
  incr repeated
}
puts "place: $repeated nets between partitions repeated at the channel mouths"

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

# Price repair for a top with room to spare
# The scan outputs of pb_reorder miss their budget inside that block, and
# repair that goes by the worst end would stop short of every other path.
# The top's rows are less than a tenth full, so area is cheap here. Port
# buffers are kept, because setup repair on the global routes took out
# two of them.
set_opt_config -close_reachable 1 -area_per_period 10 -keep_port_buffers 1

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring

# Add the spare cells
source flow/spare_cells.tcl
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
# Spare cells and their ties count here, and are named apart.
set cell_area 0.0
set cell_count 0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
  }
}
set row_area [row_area $block]
set utilization [expr {100.0 * $cell_area / $row_area}]
puts "place: $cell_count cells with $spare_count spares and their ties, [format %.1f $cell_area] um2, [format %.1f%% $utilization] of the rows"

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
source flow/top_spine.tcl
set fullest [map_spine $build/reports/place.guide $build/reports/place.spine]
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
