# Clock insertion and skew

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set skew_limit $::env(SKEW_LIMIT_PS)
lassign $::env(RETURN_LEAD_PS) lead_low lead_high
set insertion_limit $::env(INSERTION_LIMIT_PS)
set axi_insertion_limit $::env(AXI_INSERTION_LIMIT_PS)
source scripts/check_setup.tcl
source flow/$level/settings.tcl
file mkdir $out_dir

# Define the sink groups of each level
# A group is the registers that capture from some ports, the registers
# that launch to some ports, or macros whose names carry an index.
set groups(pb_group) {
  write_capture   {capture {wr_valid* wr_inject* wr0_* wr1_*}}
  request_capture {capture {rq_valid rq_bank rq_row* rq_addr* rq_slot*}}
  control_capture {capture {rst_n inj_*}}
  return_launch   {launch {rt_*}}
  status_launch   {launch {wr_credit rq_credit ecc_* fifo_level* busy}}
  bank            {macros {bank\D*(\d)}}
}
set groups(pb_reorder) {
  return_capture  {capture {g*_rt_*}}
  credit_capture  {capture {g*_rq_credit}}
  control_capture {capture {rst_n late_write* hash_* rd_hold}}
  dispatch_launch {launch {g*_rq_valid g*_rq_bank g*_rq_row* g*_rq_addr* g*_rq_slot*}}
  status_launch   {launch {retbuf_level* tracker_level* busy}}
  return_buffer_g {macros {g_group\D*(\d)}}
}

# Read the clock arrival at a pin for each clock and corner
# The figure is midway between early and late, as sign-off takes it, and
# the late one is kept for the insertion limit.
proc arrivals {pin} {
  set found {}
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      dict set found $clock $corner [list [expr {($early + $late) / 2}] $late]
    }
  }
  return $found
}

proc register_clock_pins {instances} {
  set pins {}
  foreach inst $instances {
    if {[get_full_name $inst] eq ""} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Summarize the arrivals of some pins by clock and corner
proc summarize {pins} {
  set values {}
  foreach pin $pins {
    dict for {clock corners} [arrivals $pin] {
      dict for {corner pair} $corners {
        dict lappend values $clock,$corner $pair
      }
    }
  }
  set rows {}
  dict for {key pairs} $values {
    lassign [split $key ,] clock corner
    set middles [lmap pair $pairs {lindex $pair 0}]
    set lates [lmap pair $pairs {lindex $pair 1}]
    lappend rows [list $clock $corner [llength $pairs] \
      [tcl::mathfunc::min {*}$middles] [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
      [tcl::mathfunc::max {*}$middles] [tcl::mathfunc::max {*}$lates]]
  }
  return $rows
}

# Find the sinks of each group
proc group_pins {spec} {
  lassign $spec kind pattern
  switch $kind {
    capture {
      set ports [get_ports -filter "direction == input" $pattern]
      set pins [register_clock_pins [get_fanout -from $ports -endpoints_only -only_cells -flat]]
      return [list "" $pins]
    }
    launch {
      set ports [get_ports -filter "direction == output" $pattern]
      set pins [register_clock_pins [get_fanin -to $ports -startpoints_only -only_cells -flat]]
      return [list "" $pins]
    }
    registers {
      set block [ord::get_db_block]
      set cells [lmap cell [all_registers -cells] {
        expr {[[[$block findInst [get_full_name $cell]] getMaster] isBlock] ? [continue] : $cell}
      }]
      return [list "" [register_clock_pins $cells]]
    }
    macros {
      set indexed {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp $pattern [$inst getName] -> index]} {
          error "clock: macro [$inst getName] does not match $pattern"
        }
        dict lappend indexed $index {*}[register_clock_pins [get_cells [$inst getName]]]
      }
      if {![dict size $indexed]} {
        error "clock: no macro matches $pattern"
      }
      return $indexed
    }
  }
}

proc format_row {name row} {
  lassign $row clock corner count low mean high late
  format "%-22s %-8s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $name $clock $corner $count $low $mean $high $late
}
set table_header [format "%-22s %-8s %-5s %6s %8s %8s %8s %8s" Group Clock Corner Sinks Min Mean Max Late]

# Load the layout with its clock tree
proc load_layout {database macros views} {
  global level platform
  read_libraries $macros $views
  read_db $database
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  # Count the buffers and inverters that drive clock nets
  set tree 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|INV|CKINV|CLK)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr tree
        break
      }
    }
  }
  if {$tree == 0} {
    error "clock: $database has no clock tree"
  }
  if {[[ord::get_db_block] designIsRouted 0]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
  puts "clock: $level tree of $tree buffers in $database"
}

# Measure a partition
if {$level ne "pb_top"} {
  load_layout $::env(DATABASE) $macros {}
  set table [open $out_dir/$level.tsv w]
  set rows {}
  dict for {name spec} [concat {registers {registers {}}} $groups($level)] {
    set found [group_pins $spec]
    dict for {index pins} $found {
      if {![llength $pins]} {
        error "clock: group $name$index of $level has no sinks"
      }
      foreach row [summarize $pins] {
        puts $table [concat $name$index $row]
        lappend rows [format_row $name$index $row]
      }
    }
  }
  close $table
  set report [open $out_dir/$level.rpt w]
  puts $report "Clock arrival in $level from its clk port ($::env(DATABASE)), in ps"
  puts $report ""
  puts $report $table_header
  puts $report [join $rows \n]
  close $report
  puts $table_header
  puts [join $rows \n]
  exit 0
}

# Read the partitions' tables
set partition_rows {}
foreach partition {pb_group pb_reorder} {
  require_files clock [list $out_dir/$partition.tsv]
  set file [open $out_dir/$partition.tsv]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name clock corner count low mean high late
    dict set partition_rows $partition $name $corner [list $count $low $mean $high $late]
  }
  close $file
}

# Stop without the top's tree
set report [open $out_dir/pb_top.rpt w]
puts $report "Clock insertion and skew of the slice, in ps"
foreach partition {pb_group pb_reorder} {
  puts $report ""
  set file [open $out_dir/$partition.rpt]
  puts -nonewline $report [read $file]
  close $file
}
set database $::env(DATABASE)
if {$database eq "" || ![file exists $database]} {
  puts $report ""
  puts $report "The top's clock tree is missing, so the insertion delay at each partition"
  puts $report "instance and the skew between communicating pairs are not measured."
  close $report
  error "clock: the top's clock tree is missing (no pb_top database after clock tree synthesis)"
}

# Measure the top
set views [lmap partition {pb_group pb_reorder} {format "build/%s/%s_CORNER.lib" $partition $partition}]
load_layout $database {} $views
set instances [dict create u_reorder pb_reorder]
for {set g 0} {$g < 4} {incr g} {
  dict set instances u_group$g pb_group
}

proc top_pins {instance patterns} {
  get_pins [lmap pattern $patterns {format %s/%s $instance $pattern}]
}
proc launch_rows {pins} {
  summarize [register_clock_pins [get_fanin -to $pins -startpoints_only -only_cells -flat]]
}
proc capture_rows {pins} {
  summarize [register_clock_pins [get_fanout -from $pins -endpoints_only -only_cells -flat]]
}

# Store rows as {clock corner} -> {count min mean max late}
proc keyed {rows} {
  set keyed {}
  foreach row $rows {
    lassign $row clock corner count low mean high late
    dict set keyed $clock $corner [list $count $low $mean $high $late]
  }
  return $keyed
}

set top_groups {}
set block [ord::get_db_block]
set cells [lmap cell [all_registers -cells] {
  expr {[[[$block findInst [get_full_name $cell]] getMaster] isBlock] ? [continue] : $cell}
}]
dict set top_groups top_registers [keyed [summarize [register_clock_pins $cells]]]
dict set top_groups reorder_control_launch [keyed [launch_rows [top_pins u_reorder {late_write* hash_* rd_hold rst_n}]]]
for {set g 0} {$g < 4} {incr g} {
  dict set top_groups spine_launch$g [keyed [launch_rows [top_pins u_group$g {wr_valid* wr_inject* wr0_* wr1_*}]]]
  dict set top_groups group_control_launch$g [keyed [launch_rows [top_pins u_group$g {rst_n inj_*}]]]
  dict set top_groups status_capture$g [keyed [capture_rows [top_pins u_group$g {wr_credit ecc_* fifo_level* busy}]]]
}

# Add each instance's clock pin arrival to its partition's arrivals
set insertion {}
dict for {instance partition} $instances {
  set pin_arrival [arrivals [get_pins $instance/clk]]
  if {![dict exists $pin_arrival clk]} {
    error "clock: no clk arrives at $instance/clk"
  }
  dict for {name corners} [dict get $partition_rows $partition] {
    dict for {corner values} $corners {
      lassign [dict get $pin_arrival clk $corner] pin_middle pin_late
      lassign $values count low mean high late
      dict set insertion $instance.$name clk $corner [list $count [expr {$pin_middle + $low}] \
        [expr {$pin_middle + $mean}] [expr {$pin_middle + $high}] [expr {$pin_late + $late}]]
    }
  }
}
dict for {name clocks} $top_groups {
  dict set insertion $name $clocks
}

# Write the insertion table
set failures {}
puts $report ""
puts $report "Insertion delay from the clk port, partitions through their instance pins"
puts $report ""
puts $report $table_header
dict for {name clocks} $insertion {
  dict for {clock corners} $clocks {
    dict for {corner values} $corners {
      puts $report [format_row $name [concat $clock $corner $values]]
      set limit [expr {$clock eq "axi_clk" ? $axi_insertion_limit : $insertion_limit}]
      if {$corner eq "slow" && [lindex $values 4] > $limit} {
        lappend failures "$name insertion [format %.1f [lindex $values 4]] ps on $clock exceeds $limit ps"
      }
    }
  }
}

# Judge each communicating pair
# Skew is the largest difference between any sender and any receiver.
# The return buffers are instead held to their planned lead over the
# return registers, taken between the two means.
proc group_values {name corner {clock clk}} {
  global insertion
  if {![dict exists $insertion $name $clock $corner]} {
    error "clock: group $name has no $clock sinks at the $corner corner"
  }
  dict get $insertion $name $clock $corner
}
set pairs {}
for {set g 0} {$g < 4} {incr g} {
  lappend pairs [list "spine registers to u_group$g writes" spine_launch$g u_group$g.write_capture skew]
  lappend pairs [list "u_group$g status to the top" u_group$g.status_launch status_capture$g skew]
  lappend pairs [list "u_group$g credits to u_reorder" u_group$g.status_launch u_reorder.credit_capture skew]
  lappend pairs [list "top control to u_group$g" group_control_launch$g u_group$g.control_capture skew]
  lappend pairs [list "u_reorder dispatch to u_group$g" u_reorder.dispatch_launch u_group$g.request_capture skew]
  lappend pairs [list "u_group$g returns to u_reorder buffers" u_group$g.return_launch u_reorder.return_buffer_g$g lead]
}
lappend pairs [list "top control to u_reorder" reorder_control_launch u_reorder.control_capture skew]
puts $report ""
puts $report "Communicating pairs"
puts $report ""
puts $report [format "%-42s %-5s %8s %8s  %s" Pair Corner Skew Lead Bound]
foreach pair $pairs {
  lassign $pair title sender receiver kind
  foreach corner {slow fast} {
    lassign [group_values $sender $corner] - send_low send_mean send_high
    lassign [group_values $receiver $corner] - receive_low receive_mean receive_high
    set skew [expr {max(abs($send_high - $receive_low), abs($receive_high - $send_low))}]
    set lead [expr {$send_mean - $receive_mean}]
    if {$kind eq "skew"} {
      set bound "skew at most $skew_limit"
      if {$skew > $skew_limit} {
        lappend failures "$title: skew [format %.1f $skew] ps at the $corner corner"
      }
    } else {
      set bound "receiver $lead_low to $lead_high ahead"
      if {$lead < $lead_low || $lead > $lead_high} {
        lappend failures "$title: the buffers lead by [format %.1f $lead] ps at the $corner corner"
      }
    }
    puts $report [format "%-42s %-5s %8.1f %8.1f  %s" $title $corner $skew $lead $bound]
  }
}

# Compare the two clocks of the top
foreach corner {slow fast} {
  lassign [group_values top_registers $corner clk] - clk_low clk_mean clk_high
  lassign [group_values top_registers $corner axi_clk] - axi_low axi_mean axi_high
  set skew [expr {max(abs($clk_high - $axi_low), abs($axi_high - $clk_low))}]
  puts $report [format "%-42s %-5s %8.1f %8.1f  %s" "top clk and axi_clk registers" $corner $skew [expr {$clk_mean - $axi_mean}] "skew at most $skew_limit"]
  if {$skew > $skew_limit} {
    lappend failures "top clk and axi_clk registers: skew [format %.1f $skew] ps at the $corner corner"
  }
}

puts $report ""
puts $report "Verdict: [expr {[llength $failures] ? "FAIL\n  [join $failures "\n  "]" : "pass"}]"
close $report
foreach failure $failures {
  puts "clock: $failure"
}
if {[llength $failures]} {
  error "clock: [llength $failures] misses"
}
puts "clock: pass"
