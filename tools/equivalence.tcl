# Equivalence job

lassign $argv level job
set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
source flow/$level/settings.tcl

# List libraries
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  lappend libraries $library_dir/$macro.lib
}

# Write the job
# scan_en is held low, so the scan multiplexers pass the functional data.
set out [open $job w]
puts $out "input_paths:"
puts $out "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $out "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $out "verilog_design1_top: '$level'"
puts $out "verilog_design2_top: '$level'"
puts $out "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $out "mode: replace"
puts $out "golden_x: free"
puts $out "coarse_cells: true"
puts $out "clock: \['clk'\]"
puts $out "constants: {scan_en: 0}"
puts $out "hints: \['in/stages'\]"
puts $out "threads: $::env(THREADS)"
puts $out "budget_wall_s: 600"
close $out
