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
set die [$block getDieArea]

# Write the layout view
# Partitions own M1 to M6, and the routed block uses each of them, so the
# writer closes each over the whole block.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  puts "abstract: $level.lef, [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
  exit
}

# Read constraints without the driving cell
# The driving cell that the block's own runs assume at its ports would
# enter every arc of the view and count twice at the top.
file mkdir $build/abstract
set sdc_in [open constraints/$level.func.sdc]
set sdc_out [open $build/abstract/$level.$view.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

# Read the extracted wires around the constraints
# The wires are the level's extraction from its final DEF, the one that
# sign-off also times (flow/extract.tcl). The constraints place budgets at
# the mean register clock arrival, which needs the wires, and loads that
# they set are timed rightly only once the wires are read again.
source $::env(TIMING_HOOK)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $build/abstract/$level.$view.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the timing view
write_timing_model -library_name ${level}_$view $build/${level}_$view.lib
puts "abstract: ${level}_$view.lib from [file tail $::env(DATABASE)] and [file tail $::env(SPEF)], propagated clocks"

# Record the clock latencies behind the clk pin
# The top tree balances each partition against these: the registers'
# mean, each macro clock pin, and the registers that launch each output
# bus. Each figure is midway between early and late, in ps.
proc clock_arrivals {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "abstract: no clock arrives at [get_full_name $pin]"
  }
  list $early $late
}
proc clock_arrival {pin} {
  lassign [clock_arrivals $pin] early late
  expr {($early + $late) / 2}
}
set latencies [open $build/${level}_$view.clock w]
puts $latencies [format "registers %.1f" [mean_clock_arrival clk]]

# Record the register that the budgets count from
# The port budgets stand at the register nearest the mean. A chip places
# a setup budget at its late arrival and a hold budget at its early one,
# as the level's sign-off reads them, so both are given beside the mean.
set reference [lindex [at_mean_arrival clk] end]
lassign [clock_arrivals $reference] early late
puts $latencies [format "reference %s early %.1f late %.1f" [get_full_name $reference] $early $late]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      puts $latencies [format "macro %s %.1f" [get_full_name $pin] [clock_arrival $pin]]
    }
  }
}
set buses {}
foreach port [get_ports -filter "direction == output"] {
  dict lappend buses [regsub {\[\d+\]$} [get_full_name $port] {}] $port
}
dict for {bus ports} $buses {
  set arrivals {}
  foreach cell [get_fanin -to $ports -startpoints_only -only_cells -flat] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock] && ![get_property $cell is_macro]} {
        lappend arrivals [clock_arrival $pin]
      }
    }
  }
  if {[llength $arrivals]} {
    puts $latencies [format "launch %s %.1f" $bus [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}
close $latencies
puts "abstract: ${level}_$view.clock, register mean [format %.1f [mean_clock_arrival clk]] ps,\
  budgets at [get_full_name $reference], early [format %.1f $early] ps, late [format %.1f $late] ps"
