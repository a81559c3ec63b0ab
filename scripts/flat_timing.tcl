# Flat timing across the hierarchy

set level_dir $::env(LEVEL_DIR)
set report_dir $::env(REPORT_DIR)
source scripts/check_setup.tcl
file mkdir $report_dir

# Name the inputs
# Each level brings its final netlist and its extracted parasitics. The
# partitions' parasitics are read under the path of every instance. Each
# corner is timed in a session of its own, because with both loaded the
# divided AXI clock takes the slow corner's latency at the fast one too.
set corner $::env(FLAT_CORNER)
set corners [list $corner [dict get {slow SS fast FF} $corner]]
set instances {u_group0 pb_group u_group1 pb_group u_group2 pb_group u_group3 pb_group u_reorder pb_reorder}
proc level_file {level name} {
  global level_dir
  return [string map [list LEVEL $level] $level_dir]/$name
}
set inputs [list constraints/pb_top.func.sdc]
foreach level {pb_group pb_reorder pb_top} {
  lappend inputs [level_file $level layout/final.v]
  foreach {corner extraction} $corners {
    lappend inputs [level_file $level parasitics/$extraction.spef]
  }
}
require_files flat $inputs

# Link the slice
read_libraries {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {} $corners
foreach level {pb_group pb_reorder pb_top} {
  read_verilog [level_file $level layout/final.v]
}
link_design pb_top
source $::env(TIMING_HOOK)
puts "flat: linked pb_top with its partitions"

proc read_parasitics {} {
  global corners instances
  foreach {corner extraction} $corners {
    read_spef -corner $corner [level_file pb_top parasitics/$extraction.spef]
    foreach {instance level} $instances {
      read_spef -corner $corner -path $instance [level_file $level parasitics/$extraction.spef]
    }
  }
}

# Read parasitics around the constraints
# The constraints place the port budgets at the registers' mean clock
# arrival, which needs the wires, and the loads that they set are timed
# rightly only once the parasitics are read again.
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/pb_top.func.sdc
read_parasitics
set_propagated_clock [all_clocks]

# Derate the macros
# The bank and return buffer macros have a typical view only, so they
# carry twice the cells' derate, as in each partition's own constraints.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Time the corner
set failures {}
set report [open $report_dir/summary_$corner.rpt w]
puts $report "Flat timing of pb_top with its partitions, in ps"
puts $report ""
puts $report [format "%-34s %-5s %10s %12s" Paths Corner "Worst slack" "Total negative"]
proc record {title corner worst total} {
  global report failures
  puts $report [format "%-34s %-5s %10.1f %12.1f" $title $corner $worst $total]
  if {$worst < 0} {
    lappend failures "$title at the $corner corner: [format %.1f $worst] ps"
  }
}
foreach {corner extraction} $corners {
  puts "flat: timing the $corner corner"
  record "setup, all paths" $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]
  record "hold, all paths" $corner [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]
  report_checks -path_delay max -corner $corner -group_path_count 20 -format full_clock_expanded \
    > $report_dir/$corner.setup
  report_checks -path_delay min -corner $corner -group_path_count 20 -format full_clock_expanded \
    > $report_dir/$corner.hold

  # Time the returns from each group into the return buffers
  for {set g 0} {$g < 4} {incr g} {
    set returns [get_pins u_group$g/rt_*]
    foreach {kind check} {setup max hold min} {
      with_output_to_variable text [list report_checks -path_delay $check -corner $corner -through $returns -format end]
      set slacks [regexp -all -inline {\s(-?\d+\.\d+)\s+\(?(?:MET|VIOLATED)} $text]
      set worst [tcl::mathfunc::min {*}[lmap {all slack} $slacks {set slack}]]
      record "$kind, u_group$g returns to u_reorder" $corner $worst [expr {min($worst, 0)}]
    }
  }

  # Record each port's worst slack
  # The read-back of the hand-off views takes these as a reference of
  # the top's views, with the register clock arrival that each budget
  # counts from here. A view shares no clock path with that register, so
  # the ports are timed without reconvergence credit, as the view reads
  # them. The verdict above keeps the credit.
  sta::set_crpr_enabled 0
  set arrivals [open $report_dir/reference_$corner.tsv w]
  foreach clock {clk axi_clk} {
    set pin [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "flat: no rising $clock arrives at [get_full_name $pin]"
    }
    puts $arrivals [join [list $clock [get_full_name $pin] $early $late] \t]
  }
  close $arrivals
  set ports [open $report_dir/ports_$corner.tsv w]
  foreach port [get_ports *] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text [list report_checks -path_delay $delay -corner $corner $side $port -format end -digits 3]
      if {[regexp {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)} $text -> slack]} {
        puts $ports [join [list [get_full_name $port] $check $slack] \t]
      }
    }
  }
  close $ports
  sta::set_crpr_enabled 1
}
puts $report ""
puts $report "Verdict: [expr {[llength $failures] ? "FAIL\n  [join $failures "\n  "]" : "pass"}]"
close $report
foreach failure $failures {
  puts "flat: $failure"
}
if {[llength $failures]} {
  error "flat: [llength $failures] timing misses"
}
puts "flat: pass at the $corner corner"
