# Top scan stitch

source flow/top_setup.tcl
read_db $build/4_global.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Collect the top's own scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [$box xCenter] [$box yCenter]]
}
set flop_count [llength $flops]
set chain_length [expr {int(ceil(double($flop_count) / $scan_chains))}]
puts "scan stitch: $flop_count flops in $scan_chains chains of up to $chain_length"
if {$chain_length > $max_chain_length} {
  error "scan stitch: chains of $chain_length flops exceed $max_chain_length"
}

# Cut the flops into strips from west to east
# Each chain takes one strip and runs through it in horizontal bands,
# turning at every band, so that neighbours in a chain are neighbours on
# the die. The last band is the one nearest the chain's scan_out pin on
# the south edge.
set band_width [ord::microns_to_dbu $scan_band_width]
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set bands {}
  foreach flop $strip {
    dict lappend bands [expr {[lindex $flop 2] / $band_width}] $flop
  }
  set order {}
  set forward 1
  foreach band [lsort -integer -decreasing [dict keys $bands]] {
    set members [lsort -integer -index 1 [dict get $bands $band]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach flop $members {
      lappend order [lindex $flop 0]
    }
    set forward [expr {!$forward}]
  }
  lappend chains $order
}

# Stitch the chains
# A chain enters each flop at SI and leaves from QN, so it inverts at
# every flop. The RTL ties the top's own scan outputs low, and their tie
# cells go once the chains drive them.
set report [open $build/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$first_scan_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  set order [lindex $chains $chain]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  puts $report "chain $port: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report

# Buffer scan_en
# Each leaf buffer drives the SE pins of neighbouring flops along a chain,
# and one root buffer for each chain drives its leaves. The partitions'
# scan_en pins and the clock gates stay on the port's net.
set scan_enable [$block findNet scan_en]
set leaf_master [$db findMaster BUFx2_ASAP7_75t_R]
set root_master [$db findMaster BUFx4_ASAP7_75t_R]
proc place_at_centre {inst pins} {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  $inst setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $inst setPlacementStatus PLACED
}
set leaf_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set root [odb::dbInst_create $block $root_master "scan_enable_root_$chain"]
  set root_net [odb::dbNet_create $block "scan_enable_root_$chain"]
  [$root findITerm A] connect $scan_enable
  [$root findITerm Y] connect $root_net
  set order [lindex $chains $chain]
  set leaf_inputs {}
  for {set first 0} {$first < [llength $order]} {incr first $scan_enable_fanout} {
    set leaf [odb::dbInst_create $block $leaf_master "scan_enable_leaf_${chain}_$leaf_count"]
    set leaf_net [odb::dbNet_create $block "scan_enable_leaf_${chain}_$leaf_count"]
    [$leaf findITerm A] connect $root_net
    lappend leaf_inputs [$leaf findITerm A]
    [$leaf findITerm Y] connect $leaf_net
    set pins {}
    foreach inst [lrange $order $first [expr {$first + $scan_enable_fanout - 1}]] {
      set pin [$inst findITerm SE]
      $pin disconnect
      $pin connect $leaf_net
      lappend pins $pin
    }
    place_at_centre $leaf $pins
    incr leaf_count
  }
  place_at_centre $root $leaf_inputs
}
puts "scan stitch: scan_en drives $scan_chains roots and $leaf_count leaves"

# Connect the new buffers' supplies
global_connect

write_db $build/5_stitch.odb
