# Clock insertion of the flat slice

set level_dir $::env(LEVEL_DIR)
set out_dir $::env(OUT_DIR)
source scripts/check_setup.tcl
file mkdir $out_dir

# Name the inputs
# The slice is loaded as flat timing loads it, one corner a session,
# because with both corners loaded the divided AXI clock takes the slow
# corner's latency at the fast one too.
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : ""}]
if {![dict exists {slow SS fast FF} $corner]} {
  error "clock: unknown corner '$corner', give FLAT_CORNER as slow or fast"
}
set extraction [dict get {slow SS fast FF} $corner]
set instances {u_group0 pb_group u_group1 pb_group u_group2 pb_group u_group3 pb_group u_reorder pb_reorder}
proc level_file {level name} {
  global level_dir
  return [string map [list LEVEL $level] $level_dir]/$name
}
set inputs [list constraints/pb_top.func.sdc]
foreach level {pb_group pb_reorder pb_top} {
  lappend inputs [level_file $level layout/final.v] [level_file $level parasitics/$extraction.spef]
}
require_files clock $inputs
puts "clock: measuring the $corner corner"

# Link the slice
read_libraries {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {} [list $corner $extraction]
foreach level {pb_group pb_reorder pb_top} {
  read_verilog [level_file $level layout/final.v]
}
link_design pb_top

proc read_parasitics {} {
  global corner extraction instances
  read_spef -corner $corner [level_file pb_top parasitics/$extraction.spef]
  foreach {instance level} $instances {
    read_spef -corner $corner -path $instance [level_file $level parasitics/$extraction.spef]
  }
}

# Read parasitics around the constraints
# The port budgets in the constraints are placed at the registers' mean
# clock arrival, which needs the wires.
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/pb_top.func.sdc
read_parasitics
set_propagated_clock [all_clocks]
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Read the clock arrival at every sink
# A sink's figure is midway between its early and late arrival, which
# takes the variation derate out, and its late arrival is kept for the
# insertion limit. Registers take their clock pins, macros every clock
# pin (both ports of a regfile).
set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
# A free spare flop has its clock tied low, so it is counted apart and is
# no sink. A spare flop that a metal-only change put on a clock net is a
# functional sink like any other.
set spare_flops 0
set taken_flops {}
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} continue
  if {[regexp {(^|/)spare_\d+_flop_\d+$} [get_full_name $cell]]} {
    if {[string match *spare_*_tie_* [get_full_name [get_nets -of_objects $pin]]]} {
      incr spare_flops
      continue
    }
    lappend taken_flops $pin
  }
  lappend sinks $pin
}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}
set macro_names [lmap macro $macros {get_full_name $macro}]
set arrival {}
foreach pin $sinks {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "clock: no rising clock arrives at $name"
  }
  dict set arrival $name [list $clock [expr {($early + $late) / 2}] $late]
}
puts "clock: [dict size $arrival] sinks, [llength $macros] macros among them, [llength $taken_flops] spare flops in use, $spare_flops free spare flops left out"

# Compare each spare flop in use with the other sinks of its leaf net and
# with the registers of the register block
set taken_report [open $out_dir/spare_sinks_$corner.tsv w]
puts $taken_report "sink\tnet\tarrival_ps\tleaf_min_ps\tleaf_max_ps\tleaf_sinks\tblock_min_ps\tblock_max_ps\tskew_to_leaf_ps"
foreach pin $taken_flops {
  set name [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  set leaf {}
  foreach other [get_pins -of_objects $net -filter "direction == input"] {
    set other_name [get_full_name $other]
    if {$other_name ne $name && [dict exists $arrival $other_name]} {
      lappend leaf [lindex [dict get $arrival $other_name] 1]
    }
  }
  set block {}
  dict for {other value} $arrival {
    if {[string match u_register_block.* $other]} {
      lappend block [lindex $value 1]
    }
  }
  if {![llength $leaf] || ![llength $block]} {
    error "clock: spare flop $name has no other sink on its net or in the register block"
  }
  set own [lindex [dict get $arrival $name] 1]
  set leaf_min [tcl::mathfunc::min {*}$leaf]
  set leaf_max [tcl::mathfunc::max {*}$leaf]
  set skew [expr {max(abs($own - $leaf_min), abs($own - $leaf_max))}]
  puts $taken_report [join [list $name [get_full_name $net] [format %.1f [expr {$own}]] \
    [format %.1f [expr {$leaf_min}]] [format %.1f [expr {$leaf_max}]] [llength $leaf] \
    [format %.1f [expr {[tcl::mathfunc::min {*}$block]}]] [format %.1f [expr {[tcl::mathfunc::max {*}$block]}]] \
    [format %.1f [expr {$skew}]]] \t]
  puts "clock: spare flop $name on [get_full_name $net] at [format %.1f [expr {$own}]] ps, its leaf's [llength $leaf] other sinks [format %.1f [expr {$leaf_min}]] to [format %.1f [expr {$leaf_max}]] ps"
}
close $taken_report

# Sort the sinks by level and kind
# A sink belongs to the partition instance whose name it starts with,
# and to the top otherwise.
proc owner {name} {
  set prefix [lindex [split $name /] 0]
  expr {[regexp {^u_(group\d|reorder)$} $prefix] ? $prefix : "top"}
}
proc is_macro {name} {
  global macro_names
  expr {[file dirname $name] in $macro_names}
}
set members {}
dict for {name value} $arrival {
  lassign $value clock
  set place [owner $name]
  set kind registers
  if {[is_macro $name] && [regexp {g_group\[(\d)\]} $name -> group]} {
    set kind "return buffer $group"
  } elseif {[is_macro $name]} {
    set kind "bank macros"
  }
  set label "$place $kind"
  if {$clock eq "axi_clk"} {
    set label "$place axi_clk sinks"
  }
  dict lappend members $label $name
  dict lappend members "domain $clock" $name
}

# Stop on a missing group
# A group without sinks means a netlist that lacks a partition or its
# macros, and must not pass as an empty row.
set expected {"top registers" "top axi_clk sinks" "u_reorder registers"}
for {set g 0} {$g < 4} {incr g} {
  lappend expected "u_group$g registers" "u_group$g bank macros" "u_reorder return buffer $g"
}
foreach label $expected {
  if {![dict exists $members $label]} {
    error "clock: no sink of the group '$label' is found"
  }
}

# Summarize a set of sinks
# Gives the count, the least, mean and largest mid arrival, and the
# largest late arrival.
proc summary {names} {
  global arrival
  if {![llength $names]} {
    return {0 0 0 0 0}
  }
  set middles [lmap name $names {lindex [dict get $arrival $name] 1}]
  set lates [lmap name $names {lindex [dict get $arrival $name] 2}]
  list [llength $names] [tcl::mathfunc::min {*}$middles] \
    [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
    [tcl::mathfunc::max {*}$middles] [tcl::mathfunc::max {*}$lates]
}
proc clock_of {names} {
  global arrival
  lsort -unique [lmap name $names {lindex [dict get $arrival $name] 0}]
}

# Write the groups
set table [open $out_dir/$corner.tsv w]
foreach label [lsort -dictionary [dict keys $members]] {
  set names [dict get $members $label]
  puts $table [list group $label [clock_of $names] {*}[summary $names]]
}

# Write the partition clock pins
# A partition's clk pin is taken at the cells that its clk net reaches
# inside the instance.
foreach {instance level} $instances {
  set roots [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"]
  set roots [lmap pin $roots {expr {[get_property $pin is_hierarchical] ? [continue] : $pin}}]
  if {![llength $roots]} {
    error "clock: the clk net of $instance reaches no cell"
  }
  set values {}
  foreach pin $roots {
    with_output_to_variable text [list report_arrival -digits 2 $pin]
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    lappend values [expr {($early + $late) / 2}]
  }
  puts $table [list pin "$instance clk pin" clk [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

# Find the sinks on each side of a boundary
# Senders launch into an instance's pins and receivers capture from
# them. Only sinks on the far side of the boundary count for the one
# side, and only those inside the instance for the other.
proc sink_names {cells} {
  global arrival
  set names {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[dict exists $arrival [get_full_name $pin]]} {
        lappend names [get_full_name $pin]
      }
    }
  }
  lsort -unique $names
}
proc boundary {instance patterns direction} {
  set pins [get_pins [lmap pattern $patterns {format %s/%s $instance $pattern}]]
  if {![llength $pins]} {
    error "clock: no pin of $instance matches $patterns"
  }
  set senders [sink_names [get_fanin -to $pins -startpoints_only -only_cells -flat]]
  set receivers [sink_names [get_fanout -from $pins -endpoints_only -only_cells -flat]]
  set inside [expr {$direction eq "in" ? "receivers" : "senders"}]
  set outside [expr {$direction eq "in" ? "senders" : "receivers"}]
  set $inside [lmap name [set $inside] {expr {[owner $name] eq $instance ? $name : [continue]}}]
  set $outside [lmap name [set $outside] {expr {[owner $name] ne $instance ? $name : [continue]}}]
  list $senders $receivers
}
proc write_pair {title kind senders receivers} {
  global table
  if {![llength $senders] || ![llength $receivers]} {
    error "clock: pair '$title' has [llength $senders] senders and [llength $receivers] receivers"
  }
  puts $table [list pair $title $kind [summary $senders] [summary $receivers]]
}

# Write the communicating pairs
for {set g 0} {$g < 4} {incr g} {
  lassign [boundary u_group$g {wr_valid* wr_inject* wr0_* wr1_*} in] senders receivers
  write_pair "top write spine to u_group$g" skew $senders $receivers
  lassign [boundary u_group$g {rst_n inj_*} in] senders receivers
  write_pair "top control to u_group$g" skew $senders $receivers
  lassign [boundary u_group$g {wr_credit ecc_* fifo_level* busy} out] senders receivers
  write_pair "u_group$g write credits and status to the top" skew $senders $receivers
  lassign [boundary u_group$g {rq_valid rq_bank rq_row* rq_addr* rq_slot*} in] senders receivers
  write_pair "u_reorder dispatch to u_group$g" skew $senders $receivers
  lassign [boundary u_group$g {rq_credit} out] senders receivers
  write_pair "u_group$g read credits to u_reorder" skew $senders $receivers

  # Split the returns by receiver
  # The return buffers are measured for their lead over the return
  # registers, and the slot valid registers are held to the skew limit.
  lassign [boundary u_group$g {rt_*} out] senders receivers
  write_pair "u_group$g returns to u_reorder registers" skew $senders \
    [lmap name $receivers {expr {[is_macro $name] ? [continue] : $name}}]
  write_pair "u_group$g returns to return buffer $g" lead $senders \
    [lmap name $receivers {expr {[is_macro $name] ? $name : [continue]}}]
}
lassign [boundary u_reorder {late_write*} in] senders receivers
write_pair "top late-write flags to u_reorder" skew $senders $receivers
lassign [boundary u_reorder {hash_load hash_row* hash_key} in] senders receivers
write_pair "top hash load to u_reorder" skew $senders $receivers
lassign [boundary u_reorder {rst_n rd_hold} in] senders receivers
write_pair "top control to u_reorder" skew $senders $receivers
lassign [boundary u_reorder {retbuf_level* tracker_level* busy} out] senders receivers
write_pair "u_reorder status to the top" skew $senders $receivers

# Pair the two clocks of the top
# The clk side is every clk register that launches into or captures
# from an axi_clk register.
set axi_names [dict get $members "domain axi_clk"]
set axi_cells [get_cells [lsort -unique [lmap name $axi_names {file dirname $name}]]]
set outputs [get_pins -of_objects $axi_cells -filter "direction == output"]
set inputs [get_pins -of_objects $axi_cells -filter "direction == input"]
set neighbours [concat [sink_names [get_fanout -from $outputs -endpoints_only -only_cells -flat]] \
  [sink_names [get_fanin -to $inputs -startpoints_only -only_cells -flat]]]
set clk_names [lmap name [lsort -unique $neighbours] {
  expr {[lindex [dict get $arrival $name] 0] eq "clk" ? $name : [continue]}
}]
write_pair "top clk and axi_clk registers" skew $clk_names $axi_names
close $table
puts "clock: wrote $out_dir/$corner.tsv"
