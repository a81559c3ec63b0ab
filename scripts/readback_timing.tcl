# Hand-off read-back timing

set views $::env(VIEWS)
set out $::env(OUT_DIR)
set step $::env(STEP)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set library_dir $platform/lib/NLDM
set level $::env(LEVEL)
set process [dict get {slow SS typical TT fast FF} $corner]

proc read_rows {path} {
  set file [open $path]
  set rows [lmap line [split [string trim [read $file]] \n] {split $line \t}]
  close $file
  return $rows
}

# Find the register clock arrival behind each reference pin
# The level's netlist is timed on its own parasitics, the top with the
# partitions' views of the corner. The hand-off constraints name the
# register of the slow corner, while sign-off finds the register nearest
# the mean at each corner and records it, so that register is timed here
# and its arrival stands for the budget.
if {$step eq "reference"} {
  foreach vt {RVT LVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  source flow/$level/settings.tcl
  foreach macro $macros {
    read_liberty $library_dir/$macro.lib
  }
  foreach partition $blackboxes {
    read_liberty $views/$partition/${partition}_$corner.lib
  }
  read_verilog $views/$level/$level.v
  link_design $level
  source $::env(TIMING_HOOK)
  read_spef $views/$level/${level}_$corner.spef

  set sdc_in [open $views/$level/$level.$mode.sdc]
  set text [read $sdc_in]
  close $sdc_in
  set sdc_out [open $out/$level.$mode.$corner.sdc w]
  puts -nonewline $sdc_out $text
  close $sdc_out
  if {![regexp {set_driving_cell [^\n]*\[get_ports \{clk\}\]} $text]} {
    error "readback: $level.$mode.sdc sets no driving cell on clk"
  }
  read_sdc $out/$level.$mode.$corner.sdc
  read_spef $views/$level/${level}_$corner.spef

  set facts $::env(SIGNOFF_RUN)/timing/$mode/$process/sta.tsv
  if {![file exists $facts]} {
    error "readback: sign-off timing facts $facts are missing"
  }
  set file [open $facts]
  set registers {}
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "nearest"} continue
    foreach entry [lrange $fields 1 end] {
      if {![regexp {^([^,]+),(.+)$} $entry -> clock pin]} {
        error "readback: cannot parse the nearest register '$entry' in $facts"
      }
      dict set registers $clock $pin
    }
  }
  close $file

  set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  set arrivals [open $out/reference_${mode}_$corner.tsv w]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin
    with_output_to_variable report [list report_arrival -digits 4 [get_pins $pin]]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock pin_early pin_late]} {
      error "readback: no rising clock arrives at $pin in the $mode mode"
    }
    if {![dict exists $registers $clock]} {
      error "readback: $facts names no register nearest the mean of $clock"
    }
    set nearest [get_pins [dict get $registers $clock]]
    with_output_to_variable report [list report_arrival -digits 4 $nearest]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      error "readback: no rising $clock arrives at [get_full_name $nearest] in the $mode mode"
    }
    puts $arrivals [join [list $pin $clock $early $late] \t]
    puts "readback: $mode $corner reference $pin ($clock) stands at [get_full_name $nearest], early $early ps, late $late ps"
    dict set shifts $pin [list $pin_early $pin_late $early $late]
  }
  close $arrivals

  # Time each port of the level on its own wires
  # Sign-off records the worst path of each endpoint only, so a port whose
  # paths are never the worst at their ends gets no sign-off figure. The
  # level's netlist on its hand-off wires, which are sign-off's
  # extraction, gives each port's worst path here, with the partitions'
  # views at the top.
  # The budgets are read as the view reads them: without reconvergence
  # credit, which a view can never take, and moved from the constraints'
  # reference pin to the register that sign-off counts from, on the side
  # that sign-off reads (late for setup, early for hold, inputs and
  # outputs alike). This timer counts an output from the early arrival
  # for setup and the late one for hold, so outputs move across.
  sta::set_crpr_enabled 0
  set level_ports [open $out/level_ports_${mode}_$corner.tsv w]
  set timed 0
  foreach row [read_rows $out/ports.tsv] {
    lassign $row port direction port_mode group min max clock reference
    if {$port_mode ne $mode} continue
    if {![dict exists $shifts $reference]} {
      error "readback: $port counts from $reference, which the $mode constraints do not name"
    }
    lassign [dict get $shifts $reference] pin_early pin_late early late
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text [list report_checks -path_delay $delay $side [get_ports $port] -format end -digits 3]
      if {[regexp {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)} $text -> slack]} {
        set shift [dict get [list input,hold [expr {$early - $pin_early}] input,setup [expr {$pin_late - $late}] \
          output,setup [expr {$late - $pin_early}] output,hold [expr {$pin_late - $early}]] $direction,$check]
        puts $level_ports [join [list $port $check [format %.3f [expr {$slack + $shift}]]] \t]
        incr timed
      }
    }
  }
  close $level_ports
  puts "readback: $mode $corner: $timed port figures of the level's own timing"
  exit
}

# Read the view as a cell
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$level/$level.lef
read_liberty $library_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty $views/$level/${level}_$corner.lib
read_verilog $out/wrapper.v
link_design ${level}_context
source $::env(TIMING_HOOK)

# Clock the wrapper
# The AXI ports are timed in a context of their own at the AXI period,
# because the view gives their arcs against clk and every AXI edge is a
# clk edge at the pin. The clock port has the driving cell of the
# constraints, as in sign-off, and the view adds the level's own tree.
set context $::env(CONTEXT)
set clock_name [expr {$context eq "axi" ? "axi_clk" : "clk"}]
foreach row [read_rows $out/clocks.tsv] {
  lassign $row clock_mode name period setup hold
  if {$clock_mode eq $mode && $name eq $clock_name} {
    create_clock -name $name -period $period [get_ports clk]
    set_clock_uncertainty -setup $setup [get_clocks $name]
    set_clock_uncertainty -hold $hold [get_clocks $name]
  }
}
if {[llength [all_clocks]] != 1} {
  error "readback: clocks.tsv gives no $clock_name in the $mode mode"
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

# Place each budget at the reference arrival
# Every budget counts from the side of the reference register that
# sign-off reads, the late arrival for setup and the early one for hold.
# A late input arrives the budget after the late clock, and an output is
# required the budget before it. A view shares no clock path with the
# register, so it takes no credit, and sign-off's timer gives none on clk.
set references {}
foreach row [read_rows $out/reference_${mode}_$corner.tsv] {
  lassign $row pin clock early late
  dict set references $pin [list $early $late]
}

# Derate the cell's delay arcs
# The view's checks carry the level's derates, and its delay arcs none, so
# the cell gets the global derates of the level's constraints on its
# delays alone, as a chip would give it.
set sdc_in [open $views/$level/$level.$mode.sdc]
set derates 0
foreach line [split [read $sdc_in] \n] {
  if {[regexp {^set_timing_derate (?:-cell_delay )?-(early|late) ([0-9.]+)$} $line -> side value]} {
    set_timing_derate -cell_delay -$side $value
    incr derates
  }
}
close $sdc_in
if {$derates != 2} {
  error "readback: $level.$mode.sdc gives $derates global derates, where an early and a late one were expected"
}
set constrained 0
foreach row [read_rows $out/ports.tsv] {
  lassign $row port direction port_mode group min max clock reference
  if {$port_mode ne $mode || $clock ne $clock_name} continue
  lassign [dict get $references $reference] early late
  set object [get_ports $port]
  if {$direction eq "input"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $object
    set_input_delay -clock $clock_name -max [expr {$max + $late}] $object
    set_input_delay -clock $clock_name -min [expr {$min + $early}] $object
  } else {
    set_load 5 $object
    set_output_delay -clock $clock_name -max [expr {$max - $late}] $object
    set_output_delay -clock $clock_name -min [expr {$min - $early}] $object
  }
  incr constrained
}
puts "readback: $mode $context $corner: $constrained ports at their budgets"

# Report every endpoint
# The report lists one line per endpoint, which the read-back's report
# parses. An endpoint that is missing has no arc in the view.
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 \
    > $out/${mode}_${context}_${corner}.$check.rpt
}
puts "readback: $mode $context $corner: worst setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
