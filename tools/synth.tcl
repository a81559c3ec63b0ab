# Synthesis

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
source flow/$level/settings.tcl

# Read standard cells at the slow corner
foreach vt {RVT LVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read macros last, because the first library sets the units
foreach macro $macros {
  read_liberty $library_dir/$macro.lib
}

# Read layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Bar cells
# DFFHQx4 has no scan twin, and scan flops go in after the floorplan.
set_dont_use {DFFHQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers as written
# Registers stay paired by name with the RTL, so that sign-off's RTL
# check and the equivalence check find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read sources
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $level {*}$::env(SOURCES)

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

# Build
set_thread_count $::env(THREADS)
synthesize -stages $out/synth_stages

# Report and write
report_results
report_cell_usage > $out/synth.cells
report_checks -path_count 20 > $out/synth.timing
write_netlist $out/synth.v
