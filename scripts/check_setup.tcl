# Setup of the timing checks

set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM

# Read the slow and fast corners
# The macros have a typical view only, which serves both corners. A
# partition's own view is read for its corner where the top stands with
# partitions as blocks.
proc read_libraries {macros {partition_views {}} {corners {slow SS fast FF}}} {
  global library_dir
  define_corners {*}[dict keys $corners]
  foreach {corner process} $corners {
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
    foreach view $partition_views {
      read_liberty -corner $corner [string map [list CORNER $corner] $view]
    }
  }
}

# Stop when an input is missing
proc require_files {check paths} {
  set missing [lmap path $paths {expr {[file exists $path] ? [continue] : $path}}]
  if {[llength $missing]} {
    puts "$check: missing [join $missing {, }]"
    error "$check: [llength $missing] inputs are missing"
  }
}
