# Detailed placement

source flow/setup.tcl
read_db $build/5_stitch.odb
read_sdc constraints/$level.func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# Partitions route on M2 to M6
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer

set block [ord::get_db_block]

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup
repair_timing -setup

# Share one tie cell among the constant pins of each macro
# Repair gives every tied macro pin a tie cell of its own, about 1,400 in
# pb_reorder, which crowd the rows beside the macro pins and the routes
# over the macros. One tie cell of each kind serves a macro instead.
set removed 0
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
foreach inst $macro_insts {
  set shared {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    if {[llength [$net getITerms]] != 2} continue
    set kind [[[$driver getInst] getMaster] getName]
    if {![dict exists $shared $kind]} {
      dict set shared $kind $net
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $shared $kind]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "place: $removed tie cells of macro pins merged"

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
global_route -allow_congestion -verbose -congestion_report_file $build/reports/place.congestion
set overflow 0
if {[file exists $build/reports/place.congestion]} {
  set overflow [llength [regexp -all -inline {violation type} [read [open $build/reports/place.congestion]]]]
}
puts "place: $overflow congested edges after global routing"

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
close $metrics
