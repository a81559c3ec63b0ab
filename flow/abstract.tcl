# Partition abstract

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set view $::env(VIEW)
set library_dir $platform/lib/NLDM
source flow/$level/settings.tcl

# Read the one corner of this view
# Each timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output and
# hides hold misses at the top.
if {$view ne "lef"} {
  set corner [dict get {slow SS typical TT fast FF} $view]
  foreach vt {RVT LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty $library_dir/$macro.lib
  }
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Write the layout view
# Partitions own M1 to M6, so each of these layers is closed over the whole
# block. Blockages over the die mark the layers that the placed database
# does not use yet, and the writer then closes them like the rest.
if {$view eq "lef"} {
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  puts "abstract: $level.lef, [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
  exit
}

# Find the wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Find the clock tree
# Before the tree, the clock port drives flops, clock gates and macros
# alone. A buffer on its net means that the tree is built.
set tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "A"} {
    set tree_built 1
  }
}

# Read constraints without the driving cell
# The driving cell that the block's own runs assume at its ports would
# enter every arc of the view and count twice at the top.
set sdc_in [open constraints/$level.func.sdc]
set sdc_out [open $build/abstract/$level.func.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $build/abstract/$level.func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Annotate wires
source $platform/setRC.tcl
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# Write the timing view
write_timing_model -library_name ${level}_$view $build/${level}_$view.lib
puts "abstract: ${level}_$view.lib, wires $wires, clocks [expr {$tree_built ? {propagated} : {ideal}}]"
