# Scan chain list for the shift test

lassign $argv level mode build output_dir group_netlist reorder_netlist

# Read the scan settings of a level
proc settings {level} {
  set interp [interp create]
  $interp eval [list source flow/$level/settings.tcl]
  set values {}
  foreach name {scan_chains first_scan_port} {
    if {[$interp eval [list info exists $name]]} {
      dict set values $name [$interp eval [list set $name]]
    }
  }
  interp delete $interp
  return $values
}

# Read the chain lengths that the stitch reported
proc chain_lengths {build level} {
  set path $build/$level/reports/scan_chains.rpt
  if {![file exists $path]} {
    error "scan chains: $path is missing"
  }
  set file [open $path]
  set lengths {}
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+): (\d+) flops} $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $file
  if {![dict size $lengths]} {
    error "scan chains: no chain in $path"
  }
  return $lengths
}

# List each scan port with its length and inversion
# Every scan flop inverts, so a chain of odd length inverts its pattern.
# A partition that stands as a black box passes its chains through one
# plain register of the stub.
set ports {}
proc add_port {port length inversion} {
  global ports
  lappend ports [list $port $length $inversion]
}
if {$level ne "pb_top"} {
  set chains [dict get [settings $level] scan_chains]
  set lengths [chain_lengths $build $level]
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {![dict exists $lengths $chain]} {
      error "scan chains: chain $chain of $level is not in its report"
    }
    set length [dict get $lengths $chain]
    add_port $chain $length [expr {$length % 2}]
  }
} else {
  set group_chains [dict get [settings pb_group] scan_chains]
  set reorder_chains [dict get [settings pb_reorder] scan_chains]
  set top [settings pb_top]
  set port 0
  for {set group 0} {$group < 4} {incr group} {
    for {set chain 0} {$chain < $group_chains} {incr chain} {
      if {$mode eq "slice"} {
        set length [dict get [chain_lengths $build pb_group] $chain]
        add_port $port $length [expr {$length % 2}]
      } else {
        add_port $port 1 0
      }
      incr port
    }
  }
  for {set chain 0} {$chain < $reorder_chains} {incr chain} {
    if {$mode eq "slice"} {
      set length [dict get [chain_lengths $build pb_reorder] $chain]
      add_port $port $length [expr {$length % 2}]
    } else {
      add_port $port 1 0
    }
    incr port
  }
  if {$port != [dict get $top first_scan_port]} {
    error "scan chains: partition chains end at port $port, the top's own start at [dict get $top first_scan_port]"
  }
  set lengths [chain_lengths $build pb_top]
  for {set chain 0} {$chain < [dict get $top scan_chains]} {incr chain} {
    set port [expr {[dict get $top first_scan_port] + $chain}]
    if {![dict exists $lengths $port]} {
      error "scan chains: chain $port of pb_top is not in its report"
    }
    set length [dict get $lengths $port]
    add_port $port $length [expr {$length % 2}]
  }
}

file mkdir $output_dir
set file [open $output_dir/chains.txt w]
puts $file "# Scan ports of $level ($mode): port, flops, inversion"
foreach entry $ports {
  puts $file $entry
}
close $file
puts "scan chains: $level ($mode) has [llength $ports] scan ports, the longest chain [tcl::mathfunc::max {*}[lmap entry $ports {lindex $entry 1}]] flops"

# Write stubs for the partitions
# Each stub keeps the ports of the partition's netlist and passes every
# chain through one register, so that the top's wiring to and from the
# partitions is tested alone.
if {$mode eq "blackbox"} {
  set stubs [open $output_dir/stubs.sv w]
  foreach {partition path} [list pb_group $group_netlist pb_reorder $reorder_netlist] {
    if {![file exists $path]} {
      error "scan chains: $path is missing"
    }
    set file [open $path]
    set header {}
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*wire\M} $line]} break
      lappend header $line
    }
    close $file
    puts $stubs [join $header \n]
    puts $stubs " reg \[\$bits(scan_out)-1:0\] stage;"
    puts $stubs " always @(posedge clk) stage <= scan_in;"
    puts $stubs " assign scan_out = stage;"
    puts $stubs "endmodule"
  }
  close $stubs
  puts "scan chains: stubs of pb_group and pb_reorder from $group_netlist and $reorder_netlist"
}
