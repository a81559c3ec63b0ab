# Hand-off views

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set view $::env(VIEW)
set library_dir $platform/lib/NLDM
source flow/$level/settings.tcl

# Read the cells of one corner
# The partitions are read from their own hand-off views of that corner.
proc read_corner {corner} {
  global library_dir macros out
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty $library_dir/$macro.lib
  }
  if {[info exists ::partitions]} {
    foreach partition $::partitions {
      read_liberty [file dirname $out]/$partition/${partition}_$corner.lib
    }
  }
}

# Write the netlists
# Fill, tap and decap cells have no logic function and stay out of the
# logical netlist. The physical netlist holds every cell and its supplies.
if {$view eq "netlist"} {
  read_db $::env(DATABASE)
  write_verilog -remove_cells {TAPCELL_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAP*} $out/$level.v
  write_verilog -include_pwr_gnd $out/$level.physical.v
  puts "handoff: $level.v and $level.physical.v"
  exit
}

# Write the constraints of one mode
# The port budgets refer to the mean register clock arrival, which the
# block's constraints find on the built tree. Reading them on the final
# layout at the slow corner resolves each budget to its reference pin, so
# that the written file needs no script of the project.
# The reference pin is the register that the level's sign-off run names
# nearest the mean at the slow corner, not this timer's own pick, so that
# a tool that credits a shared clock path credits the same one as the
# level's sign-off.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  set facts $::env(SIGNOFF_FACTS)
  if {![file exists $facts]} {
    error "handoff: sign-off timing facts $facts are missing"
  }
  set nearest {}
  set file [open $facts]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "nearest"} continue
    foreach entry [lrange $fields 1 end] {
      if {![regexp {^([^,]+),(.+)$} $entry -> clock pin]} {
        error "handoff: cannot parse the nearest register '$entry' in $facts"
      }
      dict set nearest $clock $pin
    }
  }
  close $file
  if {![dict size $nearest]} {
    error "handoff: $facts names no register nearest the mean"
  }

  read_corner slow
  read_db $::env(DATABASE)
  source $::env(TIMING_HOOK)
  read_spef $out/${level}_slow.spef
  set ::clock_tree_built 1

  # Count every budget from sign-off's register
  source /opt/signoff/sdc.tcl
  proc at_mean_arrival {clock} {
    if {![dict exists $::nearest $clock]} {
      error "handoff: the sign-off run names no register nearest the mean of $clock"
    }
    list -clock $clock -reference_pin [get_pins [dict get $::nearest $clock]]
  }
  set sdc_in [open constraints/$level.$mode.sdc]
  set text [read $sdc_in]
  close $sdc_in
  if {![regsub -line {^source /opt/signoff/sdc.tcl$} $text {} text]} {
    error "handoff: constraints/$level.$mode.sdc does not read sign-off's helper"
  }
  set sdc_copy [file dirname $out]/logs/$level.$mode.signoff_register.sdc
  set sdc_out [open $sdc_copy w]
  puts -nonewline $sdc_out $text
  close $sdc_out
  read_sdc $sdc_copy
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/$level.$mode.sdc
  dict for {clock pin} $nearest {
    puts "handoff: $level.$mode.sdc counts the $clock budgets from $pin, named in $facts"
  }
  puts "handoff: $level.$mode.sdc from constraints/$level.$mode.sdc"
  exit
}

# Write the top's layout view
if {$view eq "lef"} {
  read_db $::env(DATABASE)
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  set die [[ord::get_db_block] getDieArea]
  puts "handoff: $level.lef, [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
  exit
}

# Write the top's timing view of one corner
# The view is written from the functional constraints without the driving
# cell, which would otherwise enter every arc and count twice in the chip.
set corner $view
read_corner $corner
read_db $::env(DATABASE)
source $::env(TIMING_HOOK)
read_spef $out/${level}_$corner.spef
file mkdir $out/abstract
set sdc_in [open constraints/$level.func.sdc]
set sdc_out [open $out/abstract/$level.$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $out/abstract/$level.$corner.sdc
set_propagated_clock [all_clocks]
read_spef $out/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
puts "handoff: ${level}_$corner.lib from [file tail $::env(DATABASE)] and ${level}_$corner.spef, propagated clocks"
