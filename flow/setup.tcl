# Flow setup

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
file mkdir $build/reports

source flow/$level/settings.tcl

# Read timing at the slow corner
foreach vt {RVT LVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $library_dir/$macro.lib
}

# Cells that repair may not choose
set dont_use_cells {DFFHQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Area of the placement rows in um2
proc row_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
  return $area
}

# Timing summary of a stage
proc report_stage {stage} {
  global build
  set wns [format %.1f [worst_slack -max]]
  set tns [format %.1f [total_negative_slack -max]]
  puts "$stage: setup WNS $wns ps, TNS $tns ps"
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $build/reports/$stage.timing
  report_checks -path_delay max -group_path_count 200 -format end > $build/reports/$stage.endpoints
  report_design_area
}

# Stop at an endpoint that no constraint times
proc check_constraints {stage} {
  global build
  check_setup -verbose -unconstrained_endpoints > $build/reports/$stage.unconstrained
  if {[file size $build/reports/$stage.unconstrained] > 0} {
    error "$stage: unconstrained endpoints, see reports/$stage.unconstrained"
  }
}
