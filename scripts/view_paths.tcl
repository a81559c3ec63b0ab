# Output paths of the views

set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set views $::env(VIEWS)
set paths_dir $::env(OUT_DIR)
set step $::env(STEP)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set timer $::env(TIMER)
set context [expr {[info exists ::env(CONTEXT)] ? $::env(CONTEXT) : "clk"}]
set process [dict get {slow SS typical TT fast FF} $corner]
set partitions [expr {$level eq "pb_top" ? {pb_group pb_reorder} : {}}]
file mkdir $paths_dir

# Pick the paths of this session
# Each entry is level:mode:corner:port:check. The AXI ports of the top
# are timed in the AXI context of the view and every other port in the
# clk context, as the read-back times them.
set paths {}
foreach entry $::env(PATHS) {
  lassign [split $entry :] path_level path_mode path_corner port check
  if {"$path_level $path_mode $path_corner" ne "$level $mode $corner"} continue
  set port_context [expr {[string match s_axi_* $port] ? "axi" : "clk"}]
  if {$step eq "view" && $port_context ne $context} continue
  lappend paths $port $check
}
if {![llength $paths]} {
  error "paths: no path of $level in the $mode mode at the $corner corner"
}

# Read sign-off's copy of the sequential cells where it is given
# Sign-off drops the when conditions of the clock gates' clock arcs. The
# kit's own view stops the rising clock at a gate whose enable is unknown,
# which in the shift mode is every register behind the AXI clock gate.
proc read_cells {} {
  global library_dir process
  set sequential_dir $library_dir
  if {[info exists ::env(SEQUENTIAL_LIBRARY_DIR)] && $::env(SEQUENTIAL_LIBRARY_DIR) ne ""} {
    set sequential_dir $::env(SEQUENTIAL_LIBRARY_DIR)
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $sequential_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
}

proc read_rows {path} {
  set file [open $path]
  set rows [lmap line [split [string trim [read $file]] \n] {split $line \t}]
  close $file
  return $rows
}

# Read the level or its view
# The level step reads the final netlist on its hand-off parasitics, with
# the partitions' views of the corner at the top. The flat step reads
# every level's netlist and parasitics from its sign-off run, as flat
# timing does. The view step reads the level's timing view as a cell in
# the read-back's wrapper and places the budgets as the read-back does.
if {$step eq "view"} {
  set ::env(STEP) wrapper
  set ::env(OUT_DIR) $::env(READBACK_DIR)
  source scripts/readback_timing.tcl
  set step view
} else {
  # Link the flat slice from Liberty alone
  # With the LEF read, the partitions' parasitics can only be read under
  # their instances with a hierarchical link, so the flat step reads no
  # LEF, as flat timing does.
  set physical [expr {$step ne "flat"}]
  if {$physical} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
  }
  read_cells
  set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
  foreach macro $macros {
    if {$physical} {
      read_lef $platform/lef/$macro.lef
    }
    read_liberty $library_dir/$macro.lib
  }
  proc netlist {name} {
    global step views
    expr {$step eq "flat" ? "$::env(SIGNOFF_DIR)/$name/layout/final.v" : "$views/$name/$name.v"}
  }
  proc parasitics {name} {
    global step views corner process
    expr {$step eq "flat" ? "$::env(SIGNOFF_DIR)/$name/parasitics/$process.spef" : "$views/$name/${name}_$corner.spef"}
  }
  if {$step eq "flat"} {
    foreach partition $partitions {
      read_verilog [netlist $partition]
    }
  } else {
    foreach partition $partitions {
      read_lef $views/$partition/$partition.lef
      read_liberty $views/$partition/${partition}_$corner.lib
    }
  }
  read_verilog [netlist $level]
  link_design $level
  if {[info exists ::env(TIMING_HOOK)] && $::env(TIMING_HOOK) ne ""} {
    source $::env(TIMING_HOOK)
  }

  set instances {}
  if {$step eq "flat"} {
    set instances {u_group0 pb_group u_group1 pb_group u_group2 pb_group u_group3 pb_group u_reorder pb_reorder}
  }
  proc read_parasitics {} {
    global level instances
    read_spef [parasitics $level]
    foreach {instance partition} $instances {
      read_spef -path $instance [parasitics $partition]
    }
  }
  read_parasitics

  # Count every budget from sign-off's register
  # Sign-off names the register nearest the mean clock arrival at each
  # corner. Its helper is read first and at_mean_arrival then returns
  # that register, so that every session counts from the same pin and the
  # timers differ only in how they read it. The port step counts from the
  # register that the hand-off constraints name instead, as the
  # read-back's own port timing does.
  set nearest {}
  if {$step eq "port"} {
    set sdc_in [open $views/$level/$level.$mode.sdc]
    foreach {all clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc_in]] {
      dict set nearest $clock $pin
    }
    close $sdc_in
  } else {
    foreach row [read_rows $::env(SIGNOFF_DIR)/$level/timing/$mode/$process/sta.tsv] {
      if {[lindex $row 0] ne "nearest"} continue
      foreach entry [lrange $row 1 end] {
        regexp {^([^,]+),(.+)$} $entry -> clock pin
        dict set nearest $clock $pin
      }
    }
  }
  if {![dict size $nearest]} {
    error "paths: no register counts the $mode budgets of $level"
  }
  source /opt/signoff/sdc.tcl
  proc at_mean_arrival {clock} {
    list -clock $clock -reference_pin [get_pins [dict get $::nearest $clock]]
  }
  set sdc_in [open constraints/$level.$mode.sdc]
  set text [read $sdc_in]
  close $sdc_in
  if {![regsub -line {^source /opt/signoff/sdc.tcl$} $text {} text]} {
    error "paths: constraints/$level.$mode.sdc does not read sign-off's helper"
  }
  set sdc_out [open $paths_dir/$level.$mode.$corner.sdc w]
  puts -nonewline $sdc_out $text
  close $sdc_out
  source $paths_dir/$level.$mode.$corner.sdc
  read_parasitics
  set_propagated_clock [all_clocks]

  # Derate the macros as flat timing does
  if {$step eq "flat"} {
    set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay 1.10 $macro_cells
  }
}

# Time each path with and without reconvergence credit
# The reference is the register whose clock the output budget counts
# from. Its early and late arrival are reported beside the slack, because
# their spread is what the views leave out.
set table [open $paths_dir/${step}_${timer}_${level}_${mode}_${corner}_$context.tsv w]
set report [open $paths_dir/${step}_${timer}_${level}_${mode}_${corner}_$context.rpt w]
foreach {port check} $paths {
  set delay [dict get {setup max hold min} $check]
  set figures {}
  foreach crpr {1 0} {
    sta::set_crpr_enabled $crpr
    with_output_to_variable text [list report_checks -path_delay $delay -to [get_ports $port] \
      -format full_clock_expanded -digits 3]
    puts $report "$step $timer, reconvergence credit [expr {$crpr ? "on" : "off"}]"
    puts $report $text
    if {![regexp {(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
      error "paths: no $check path ends at $port"
    }
    lappend figures $slack
  }
  sta::set_crpr_enabled 1

  set reference -
  set early -
  set late -
  if {$step ne "view"} {
    if {![regexp {\(output port clocked by (\S+)\)} $text -> clock]} {
      error "paths: no clock captures $port"
    }
    set reference [dict get $nearest $clock]
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $reference]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "paths: no rising $clock arrives at $reference"
    }
  }
  lassign $figures slack slack_without
  set credit [format %.3f [expr {$slack - $slack_without}]]
  puts $table [join [list $step $timer $level $mode $corner $port $check $slack $credit $slack_without \
    $reference $early $late] \t]
  puts "paths: $step $timer $level $mode $corner $port $check: slack $slack ps with $credit ps of\
    reconvergence credit, $slack_without ps without; reference arrival $early:$late ps"
}
close $table
close $report
