# Final timing of one mode and corner

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set library_dir $platform/lib/NLDM
source flow/$level/settings.tcl

# Read the one corner
# Sign-off times each mode and corner in a session of its own. With both
# corners loaded, a divided clock takes the slow corner's latency up to
# its divider at the fast corner too.
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $library_dir/$macro.lib
}
foreach partition $blackboxes {
  read_liberty [file dirname $build]/$partition/${partition}_$corner.lib
}
read_db $build/final.odb

# Read the wires around the constraints
# The constraints place the port budgets at the registers' mean clock
# arrival, which needs the wires, and the loads that they set are timed
# rightly only once the wires are read again.
source $::env(TIMING_HOOK)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Read the output budgets as sign-off does
source flow/output_budgets.tcl
set restated [restate_output_budgets]

# Find the worst end of each group
# The groups are those of sign-off's slack report: the check at each end,
# with ends at ports apart from those at registers and macro pins.
set worst {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    set group [string map {{ } _} [$end check_role]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 1]} {
      dict set worst $group [list $side $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
  }
}

# Read the reference of each output group's worst end
# The timer reads an output budget that keeps its reference pin from the
# register's early clock arrival for setup and its late one for hold, and
# credits the clock path that the launch register shares with that
# register. The spread between the two arrivals and the credit are
# written beside the slack, since sign-off's timer reads the budget
# without either. A budget set again from sign-off's side of the arrival
# leaves neither.
proc output_reference {side end} {
  global restated
  if {[dict exists $restated $end $side]} {
    return [list [dict get $restated $end $side] 0.00 0.00]
  }
  with_output_to_variable text [list report_checks -to [get_ports $end] -path_delay $side -format full_clock_expanded -digits 4]
  set lines [split $text \n]
  set at [lsearch -regexp $lines {clock uncertainty$}]
  if {$at < 1 || ![regexp {[v^] (\S+) \(} [lindex $lines $at-1] -> pin]} {
    error "final timing: no reference register in the path to $end"
  }
  set credit 0.0
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
  with_output_to_variable arrival [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $arrival -> early late]} {
    error "final timing: no clock arrives at $pin"
  }
  list $pin [format %.2f [expr {$late - $early}]] [format %.2f [expr {abs($credit)}]]
}

# Write the groups
file mkdir $build/reports
set table [open $build/reports/final_${mode}_$corner.groups w]
puts $table "mode\tcorner\tgroup\tside\tslack_ps\tstart\tend\treference\tspread_ps\tcredit_ps"
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] side slack start end
  set reference {{} {} {}}
  set note ""
  if {[string match output_* $group]} {
    set reference [output_reference $side $end]
    set note ", reference [lindex $reference 0], spread [lindex $reference 1] ps, credit [lindex $reference 2] ps"
  }
  puts $table [join [list $mode $corner $group $side [format %.2f $slack] $start $end {*}$reference] \t]
  puts "final timing: $mode $corner $group [format %+.1f $slack] ps, $start to $end$note"
}
close $table

# Report the worst paths of each group
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 4 -format full_clock_expanded \
  > $build/reports/final_${mode}_$corner.setup
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 4 -format full_clock_expanded \
  > $build/reports/final_${mode}_$corner.hold
