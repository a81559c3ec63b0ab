# Parasitic extraction of a routed level
# The level is read from its final DEF with the kit's LEFs, the macros'
# LEFs and, at the top, the partitions' abstracts, as sign-off reads it.
# The kit gives one set of extraction rules, so one extraction serves
# every corner.

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source flow/$level/settings.tcl

# One library sets the units that the wire values are given in.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library {L R SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${library}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach partition $blackboxes {
  read_lef $build/$partition/$partition.lef
}
read_def $::env(DEF)

source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: [file tail $::env(SPEF)] from [file tail $::env(DEF)]"
