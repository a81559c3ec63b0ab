# Back-end setup

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
file mkdir $build/reports

source flow/$level/settings.tcl
source flow/$level/backend.tcl

# Setup slack that hold repair keeps, where a level sets one
# On placement estimates the guard also keeps the setup margin that the
# routes are expected to take.
if {[info exists hold_setup_margin]} {
  set hold_guard_placed [list -setup_margin [expr {$hold_setup_margin + $setup_margin}]]
  set hold_guard_routed [list -setup_margin $hold_setup_margin]
} else {
  set hold_guard_placed {}
  set hold_guard_routed {}
}

# Read timing at the slow and fast corners
# The macros have a typical view only. It serves both corners, and the
# constraints derate it by 10%.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $library_dir/$macro.lib
  }
}

# Cells that repair may not choose
set dont_use_cells {DFFHQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Read constraints and wire values
# Clock trunks keep to M4 and above, and clock wires are estimated on M5,
# rather than on the platform's average layer, which is nearly three
# times as resistive. Each port keeps its own buffer at its pin: a port
# whose net runs far into the block carries that wire as one lumped pin
# load in the block's timing view, which then reads up to 12 ps more hold
# than the block's own timing of the same wire.
proc read_constraints {} {
  global level platform dont_use_cells top_routing_layer
  read_sdc constraints/$level.func.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
  set_opt_config -keep_port_buffers 1
}

# Read extracted wires at both corners
# The kit gives one set of extraction rules, so one file serves both
# corners. Each corner reads it, as sign-off does in its session of each
# corner, and the loads that the constraints set are timed rightly only
# once the wires are read after them.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Area of the standard cells in um2, without fill
proc cell_area {block {pattern *}} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![string match $pattern [$inst getName]]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Timing, area and cell mix of a stage
# Hold buffers are the cells that hold repair adds, which it names by
# prefix. Fill cells stay out of every count.
proc report_stage {stage} {
  global build hold_buffer_prefix
  set block [ord::get_db_block]
  set metrics [open $build/reports/$stage.metrics w]
  foreach corner {slow fast} {
    set setup [format %.1f [worst_slack -max -corner $corner]]
    set tns [format %.1f [total_negative_slack -max -corner $corner]]
    set hold [format %.1f [worst_slack -min -corner $corner]]
    set hold_tns [format %.1f [total_negative_slack -min -corner $corner]]
    puts "$stage: $corner setup WNS $setup ps, TNS $tns ps, hold WNS $hold ps, TNS $hold_tns ps"
    puts $metrics "${corner}_setup_wns_ps $setup"
    puts $metrics "${corner}_setup_tns_ps $tns"
    puts $metrics "${corner}_hold_wns_ps $hold"
    puts $metrics "${corner}_hold_tns_ps $hold_tns"
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {slew cap fanout} \
      -format full_clock_expanded > $build/reports/$stage.$corner.setup
    report_checks -path_delay min -corner $corner -group_path_count 20 -fields {slew cap fanout} \
      -format full_clock_expanded > $build/reports/$stage.$corner.hold
  }

  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set area [cell_area $block]
  set hold_area [cell_area $block ${hold_buffer_prefix}*]
  set hold_share [expr {100.0 * $hold_area / $area}]
  set slvt_share [expr {100.0 * $slvt / $cells}]
  puts "$stage: $cells cells, [format %.1f $area] um2, hold buffers [format %.1f%% $hold_share] of the area, SLVT [format %.1f%% $slvt_share] of the cells"
  puts $metrics "cells $cells"
  puts $metrics "cell_area_um2 [format %.1f $area]"
  puts $metrics "hold_buffer_pct [format %.2f $hold_share]"
  puts $metrics "slvt_pct [format %.2f $slvt_share]"
  close $metrics
}
