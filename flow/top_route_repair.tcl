# Top repair on the routed wires

source flow/top_backend_setup.tcl
read_db $build/10_aim.odb
read_constraints
set_propagated_clock [all_clocks]
source flow/macro_clock.tcl
source flow/top_clock.tcl

# Time the ports against the extracted tree
source $::env(TIMING_HOOK)
read_parasitics $build/aim.spef
set ::clock_tree_built 1
read_constraints
read_parasitics $build/aim.spef
report_partition_clocks route_before_repair

source flow/port_buffers.tcl
source flow/output_budgets.tcl

# Read the output budgets as sign-off does
restate_output_budgets slow fast

# Take the inputs' hold pads off
# Hold repair on the global routes pads the inputs into the partitions on
# estimated wires, and on the routed wires those pads read up to 30 ps
# more hold than needed, which the read requests pay for in setup. The
# pads on each input's chain of buffers are taken out here and hold is
# repaired again below on the extracted wires. The read requests' chains
# are followed through every branch, because rd0_valid and rd1_valid also
# feed the top's read-acceptance flags, and a pad left beyond the branch
# would stay in the worst setup path. The cells that the repairs change
# are routed in a second, incremental pass.
global_route -start_incremental
set block [ord::get_db_block]
set read_request_names [lmap port [get_ports {rd0_valid rd0_addr* rd1_valid rd1_addr*}] {get_full_name $port}]
set pads {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set branches [expr {$name in $read_request_names}]
  set nets [list [$block findNet $name]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 && !$branches} continue
    foreach load $loads {
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match ${hold_buffer_prefix}* [$inst getName]]} {
        lappend pads [$inst getName]
      }
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "route repair: [llength $pads] hold buffers taken off the inputs"
if {[llength $pads]} {
  remove_buffers [get_cells $pads]
}

# Repair setup and hold on the extracted wires
# Aiming the clocks again moves the top's registers, and with them every
# port budget that counts from them, so setup is repaired here too. The
# margin of 55 ps keeps the top within 2 ps of release 1.3's setup
# (+51.6 ps): with 10 ps the register block's counter adders were left at
# +45.8 ps.
repair_timing -setup -setup_margin 55

# Repair hold but on the read requests
# The read requests are left to the SLVT pad below, by a late early
# budget in this pass alone. This pass would pad them with RVT buffers,
# which cost about twice the setup at the slow corner for the same hold:
# with rd0_valid and rd1_valid also feeding the read-acceptance flags, it
# padded rd1_valid with one and left it 13 ps under release 1.4's setup.
set read_requests [get_ports {rd0_valid rd0_addr* rd1_valid rd1_addr*}]
set_input_delay {*}[at_mean_arrival clk] -min 100 $read_requests
repair_timing -hold -hold_margin $hold_margin

# Pad the read requests for hold
# With both corners loaded, this session places the rd* budgets at another
# register than sign-off does at the fast corner, and reads about 5 ps more
# hold on them. Their early budget is lowered by 8 ps for this repair
# alone, so that sign-off keeps release 1.0's 7.4 ps: with 13 ps and the
# views written on sign-off's extraction, sign-off read 14.0 ps on rd*,
# and each pad buffer costs rd1_valid 19 to 30 ps of setup at the slow
# corner, where it carries the top's worst path. rd0_valid and rd1_valid also
# carry the worst setup, so the pad is made of SLVT buffers, whose delay
# grows least from the fast to the slow corner.
set slower_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L HB*_ASAP7_75t_R HB*_ASAP7_75t_L}]
set_input_delay {*}[at_mean_arrival clk] -min -8 $read_requests
set_dont_use $slower_buffers
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $slower_buffers
puts "route repair: [buffers_to_pins 5.0] input buffers moved to their pins"
read_constraints
read_parasitics $build/aim.spef
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/reports/route_repair.drc -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -verbose 1

# Check antennas and routing
set antenna_violations [check_antennas -report_file $build/reports/route.antenna]
puts "route repair: $antenna_violations antenna violations"
set route_violations [llength [regexp -all -inline {violation type} [read [open $build/reports/route_repair.drc]]]]
puts "route repair: $route_violations routing violations"

# Write the repaired layout
write_db $build/11_repair.odb
write_def $build/repair.def
