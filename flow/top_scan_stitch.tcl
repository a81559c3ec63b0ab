# Top scan stitch

source flow/top_setup.tcl
read_db $build/4_global.odb

set block [ord::get_db_block]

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
source flow/scan_enable.tcl
build_scan_enable_tree
repair_scan_enable_tree

# Connect the new buffers' supplies
global_connect

write_db $build/5_stitch.odb
