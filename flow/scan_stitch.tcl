# Scan stitch

source flow/setup.tcl
read_db $build/4_global.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Collect scan flops with their places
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

# Cut the core into strips along its longer side
# Each chain takes one strip and runs through it in bands across the
# strip, turning at every band, so that neighbours in a chain are
# neighbours on the die. The last band is the one nearest the chain's
# scan_out pin.
set die [$block getDieArea]
if {[$die dx] >= [$die dy]} {
  set long 1
  set short 2
} else {
  set long 2
  set short 1
}
set band_width [ord::microns_to_dbu $scan_band_width]
set flops [lsort -integer -index $long $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set bands {}
  foreach flop $strip {
    dict lappend bands [expr {[lindex $flop $short] / $band_width}] $flop
  }
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set pin_position [expr {$short == 1 ? [$pin xCenter] : [$pin yCenter]}]
  set pin_band [expr {$pin_position / $band_width}]
  set distances {}
  foreach band [dict keys $bands] {
    lappend distances [list [expr {abs($band - $pin_band)}] $band]
  }
  set order {}
  set forward 1
  foreach distance [lsort -integer -decreasing -index 0 $distances] {
    set band [lindex $distance 1]
    set members [lsort -integer -index $long [dict get $bands $band]]
    if {!$forward} {
      set members [lreverse $members]
    }
    set band_order [lmap flop $members {lindex $flop 0}]
    lappend order {*}$band_order
    set forward [expr {!$forward}]
  }
  lappend chains $order
}

# End each chain on the flop nearest its scan_out pin
# In the functional mode the chain end drives scan_out[k] within the
# port's output budget, while the hop into the chain end has the whole
# cycle. A strip far from the pin would put the long wire inside the
# budget: pb_reorder's strips reach 170 um from its pins, and a chain end
# there had 242 ps of repeaters behind it and missed flat timing at the
# slow corner. So each chain ends on the free flop nearest its pin,
# taken from whichever chain held it, and the long wire lies on the hop
# into that flop. No chain ends on a synchronizer's first stage.
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set pin_x [$pin xCenter]
  set pin_y [$pin yCenter]
  set nearest ""
  set nearest_distance 0
  foreach flop $flops {
    lassign $flop inst x y
    if {$inst in $ends} continue
    if {$synchronizer_pattern ne "" && [regexp $synchronizer_pattern [$inst getName]]} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "scan stitch: no flop is left to end chain $chain"
  }
  lappend ends $nearest
  set chains [lmap order $chains {lsearch -all -inline -not -exact $order $nearest}]
  lset chains $chain [concat [lindex $chains $chain] [list $nearest]]
  puts "scan stitch: chain $chain ends on [$nearest getName], [format %.1f [ord::dbu_to_microns $nearest_distance]] um from its pin"
}
foreach order $chains {
  if {[llength $order] > $max_chain_length} {
    error "scan stitch: a chain of [llength $order] flops exceeds $max_chain_length"
  }
}

# Free the scan outputs
# The RTL ties them low. Their drivers go once nothing else reads them.
proc remove_unread_drivers {net} {
  global block
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

# Stitch the chains
# A chain starts at scan_in[k], enters each flop at SI and leaves from QN,
# so it inverts at every flop. Its last flop drives scan_out[k] through a
# buffer of its own beside it, because that flop's QN also serves the
# function and the wire to the pin may be long. Repair may not remove that
# buffer, or the long wire would hang on the functional net again, and so
# it can buffer nothing behind it either. A BUFx6f drives the 170 um from
# the far end of a strip to the pin.
set scan_out_master [$db findMaster BUFx6f_ASAP7_75t_R]
set core [$block getCoreArea]
set report [open $build/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst [lindex $chains $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # Free the scan output
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    remove_unread_drivers $tied
  }

  # Buffer the chain end
  set last [lindex $chains $chain end]
  set buffer [odb::dbInst_create $block $scan_out_master scan_out_buffer_$chain]
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set kept [list $buffer]

  # Repeat a far chain end up to its pin
  # A partition's timing view lumps the wire behind an output port onto
  # its driver, so chains that ended 120 to 180 um from their pins showed
  # 0.4 to 0.54 ns of slew at the top. A chain end 60 um or more away gets
  # repeaters spread up to the pin, the last one beside it.
  set pin_box [$scan_out getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {max([$pin_box xMin], [$core xMin])}]
  set y1 [expr {max([$pin_box yMin], [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax] - [$scan_out_master getWidth])}]
  set y1 [expr {min($y1, [$core yMax] - [$scan_out_master getHeight])}]
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeaters [expr {$distance / [ord::microns_to_dbu 60]}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set repeater [odb::dbInst_create $block $scan_out_master scan_out_repeater_${chain}_$step]
    set wire [odb::dbNet_create $block scan_out_wire_${chain}_$step]
    [$buffer findITerm Y] disconnect
    [$buffer findITerm Y] connect $wire
    [$repeater findITerm A] connect $wire
    [$repeater findITerm Y] connect $out_net
    set x [expr {$x0 + ($x1 - $x0) * $step / $repeaters}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $repeaters}]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend kept $repeater
    set buffer $repeater
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }

  set order [lindex $chains $chain]
  puts $report "chain $chain: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report

# Buffer scan_en
source flow/scan_enable.tcl
build_scan_enable_tree
repair_scan_enable_tree

# Connect the new buffers' supplies
global_connect

write_db $build/5_stitch.odb
