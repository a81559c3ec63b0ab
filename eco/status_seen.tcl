# ECO: ECC summary bits in STATUS
# Adds STATUS[5] ecc_corrected_seen and STATUS[6] ecc_uncorrectable_seen to
# the routed top with spare cells only. This stage finds the logic, takes
# the spares and makes the connections. The route stage wires them.

source eco/eco_procs.tcl

set base $::env(BASE_DIR)
set out $::env(OUT_DIR)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out/reports

read_db $base/final.odb
set block [ord::get_db_block]

# Read the cell functions for the queries
foreach group {INVBUF SIMPLE AO OA} {
  foreach vt {RVT LVT SLVT} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
}
foreach vt {RVT LVT SLVT} {
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

set report [open $out/reports/eco_cells.rpt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# Find the ECC events
# Each counter counts at the edge where its registered event is high. The
# registers give only QN, so their nets carry the inverted events.
foreach kind {corrected uncorrectable} {
  set event_n($kind) {}
  for {set group 0} {$group < 4} {incr group} {
    set flop [find_instance "u_register_block.${kind}_q\\\[$group\\\]\$_DFF_P_"]
    lappend event_n($kind) [pin_net $flop QN]
  }
  note "eco: $kind events (inverted) on [lmap net $event_n($kind) {$net getName}]"
}

# Find the reset and the STATUS write strobe
# Both feed the update gate of every existing sticky bit of STATUS.
set core_reset [find_instance {core_reset_n$_DFF_P_}]
set reset_root [pin_net $core_reset QN]
set common {}
set first 1
foreach sticky {refused_busy singular committed} {
  set flop [find_instance "u_register_block.sticky_$sticky\$_SDFFE_PP0P_"]
  set sticky_n($sticky) [pin_net $flop QN]
  set gate [[net_driver [pin_net $flop D]] getInst]
  if {[string match INV* [master_name $gate]]} {
    set gate [[net_driver [pin_net $gate A]] getInst]
  }
  set update_gate($sticky) $gate
  set nets [lmap net [input_nets $gate] {$net getName}]
  set common [expr {$first ? $nets : [lmap net $common {expr {$net in $nets ? $net : [continue]}}]}]
  set first 0
}
set reset_net ""
set status_write ""
foreach name $common {
  set net [$block findNet $name]
  if {[buffer_root $net] eq $reset_root} {
    set reset_net $net
  } elseif {[set driver [net_driver $net]] ne "" && ![is_sequential [$driver getInst]]} {
    set status_write $net
  }
}
if {$reset_net eq "" || $status_write eq ""} {
  error "eco: reset or STATUS write strobe not found among $common"
}
set reset_tree [buffer_tree $reset_root]
note "eco: reset (high) tree [lmap net $reset_tree {$net getName}]"
note "eco: STATUS write strobe [$status_write getName]"

# Find write data bits 5 and 6
foreach bit {5 6} {
  set flop [find_instance "u_axi_slave.write_data\\\[$bit\\\]\$_DFFE_PP_"]
  set write_data($bit) ""
  foreach load [net_loads [pin_net $flop QN]] {
    if {[string match INV* [master_name [$load getInst]]]} {
      set write_data($bit) [pin_net [$load getInst] Y]
    }
  }
  if {$write_data($bit) eq ""} {
    error "eco: no true net of write data bit $bit"
  }
  note "eco: write data bit $bit on [$write_data($bit) getName]"
}

# Find the STATUS read decode
# The read multiplexer selects each sticky bit with the inverted decode of
# read word 1. It is proved on all 64 read words.
set read_word_n {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend read_word_n [pin_net [find_instance "u_axi_slave.read_word\\\[$bit\\\]\$_DFFE_PP_"] QN]
}
set candidates {}
foreach sticky {refused_busy singular committed} {
  set nets {}
  foreach load [net_loads $sticky_n($sticky)] {
    set inst [$load getInst]
    if {[is_sequential $inst] || $inst eq $update_gate($sticky)} continue
    foreach net [input_nets $inst] {
      lappend nets [$net getName]
    }
  }
  set candidates [expr {$candidates eq "" ? $nets : [lmap net $candidates {expr {$net in $nets ? $net : [continue]}}]}]
}
set read_status_n ""
foreach name [lsort -unique $candidates] {
  set net [$block findNet $name]
  set decode 1
  for {set word 0} {$word < 64} {incr word} {
    set sources {}
    for {set bit 0} {$bit < 6} {incr bit} {
      dict set sources [[lindex $read_word_n $bit] getName] [expr {(($word >> $bit) & 1) ? 0 : 1}]
    }
    if {[catch {net_value $net $sources} value] || $value != ($word != 1)} {
      set decode 0
      break
    }
  }
  if {$decode} {
    set read_status_n $net
  }
}
if {$read_status_n eq ""} {
  error "eco: no net decodes read word 1 among $candidates"
}
note "eco: STATUS read decode (inverted) [$read_status_n getName]"

# Find the read load select
# It is high on a register read and on reset, and is proved on its sources.
set axi_running_n [pin_net [find_instance {u_reset_sync_axi.reset_out_n$_DFF_PN0_}] QN]
set read_request_n [pin_net [find_instance {u_axi_slave.read_request$_SDFF_PP0_}] QN]
set axi_phase_n [pin_net [find_instance {u_clock_divider.axi_phase$_DFF_P_}] QN]
set read_select ""
set frontier [list $read_request_n]
for {set depth 0} {$depth < 3 && $read_select eq ""} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[is_sequential $inst] || [catch {pin_net $inst Y} output]} continue
      lappend next $output
      set match 1
      foreach combination {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
        set running [expr {$combination & 1}]
        set request [expr {($combination >> 1) & 1}]
        set phase [expr {($combination >> 2) & 1}]
        set reset [expr {($combination >> 3) & 1}]
        set sources [dict create [$axi_running_n getName] [expr {!$running}] [$read_request_n getName] [expr {!$request}] \
          [$axi_phase_n getName] [expr {!$phase}] [$reset_root getName] $reset]
        foreach net_in $reset_tree {
          dict set sources [$net_in getName] $reset
        }
        if {[catch {net_value $output $sources} value] || $value != (($running && $request && !$phase) || $reset)} {
          set match 0
          break
        }
      }
      if {$match} {
        set read_select $output
      }
    }
  }
  set frontier $next
}
if {$read_select eq ""} {
  error "eco: read load select not found"
}
set read_select_tree [buffer_tree $read_select]
note "eco: read load select tree [lmap net $read_select_tree {$net getName}]"

# Find the read data input gates of bits 5 and 6
# Each read data register is fed by an OAI21 whose B input is the last
# term of the multiplexer. The new term is ANDed into B inverted.
foreach bit {5 6} {
  set flop [find_instance "u_register_block.read_data\\\[$bit\\\]\$_SDFFE_PP0P_"]
  set read_flop($bit) $flop
  set gate [[net_driver [pin_net $flop D]] getInst]
  if {![string match OAI21* [master_name $gate]]} {
    error "eco: read data bit $bit is fed by [master_name $gate], not an OAI21"
  }
  set read_gate($bit) $gate
  set read_term($bit) [pin_net $gate B]
  note "eco: read data bit $bit fed by [$gate getName], its B term [$read_term($bit) getName]"
}

# Take the spares
# Each function takes the nearest free spare that can serve it, measured
# from the cells that it connects to. A substitute kind counts 10 um more,
# so that scarce two-input gates are kept for their own use.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)_(\d+)$} [$inst getName] -> cluster kind index] && ![string match tie_* $kind]} {
    lappend spares $inst
  }
}
set used {}

# Ways in which a spare can serve a function: master, pin map
set implementations {
  NAND2 {{NAND2x1 {A a B b}} {OAI21x1 {A1 a B b A2 low}} {AOI22x1 {A1 a A2 b B1 low B2 low}}}
  NOR2 {{NOR2x1 {A a B b}} {OAI21x1 {A1 a A2 b B high}} {AOI22x1 {A1 a B1 b A2 high B2 high}}}
  INV {{INVx1 {A a}} {XOR2x2 {A a B high}} {NAND2x1 {A a B high}} {NOR2x1 {A a B low}} {OAI21x1 {A1 a A2 low B high}} {AOI22x1 {A1 a A2 high B1 low B2 low}}}
  AOI22 {{AOI22x1 {A1 a1 A2 a2 B1 b1 B2 b2}}}
  DFF {{DFFHQNx1 {D d CLK clock}}}
  BUF {{BUFx3 {A a}}}
}

proc take_spare {function anchors} {
  global spares used implementations
  set best ""
  foreach inst $spares {
    if {$inst in $used} continue
    set rank 0
    foreach implementation [dict get $implementations $function] {
      if {[master_name $inst] eq "[lindex $implementation 0]_ASAP7_75t_R"} {
        set cost [expr {$rank > 0 ? 10.0 : 0.0}]
        foreach anchor $anchors {
          set cost [expr {$cost + [distance [instance_xy $inst] $anchor] / [llength $anchors]}]
        }
        if {$best eq "" || $cost < [lindex $best 1]} {
          set best [list $inst $cost [lindex $implementation 1]]
        }
      }
      incr rank
    }
  }
  if {$best eq ""} {
    error "eco: no free spare for $function"
  }
  lappend used [lindex $best 0]
  return $best
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc driver_xy {net} {
  return [instance_xy [[net_driver $net] getInst]]
}

# Connect a spare as a function: input name -> net, output on a new net
set new_nets {}
set gained {}
set cut {}
proc tie_net {inst level} {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  set net [[ord::get_db_block] findNet "spare_${cluster}_tie_${level}_0_net"]
  if {$net eq "NULL"} {
    error "eco: cluster $cluster has no tie $level net"
  }
  return $net
}

# Lift dont_touch from a net while it is edited, and note it for later
set released {}
proc release {net} {
  global released
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch false
    lappend released $net
  }
}

proc connect_spare {name function choice inputs output_net reason} {
  global cut gained
  lassign $choice inst cost pins
  # Spares and their ties are dont_touch, which also bars their connections
  $inst setDoNotTouch false
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      release [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cut [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach {pin input} $pins {
    switch $input {
      low -
      high {set net [tie_net $inst $input]}
      default {set net [dict get $inputs $input]}
    }
    release $net
    [$inst findITerm $pin] connect $net
    lappend gained $net
  }
  if {$output_net ne ""} {
    set output [expr {[string match DFF* [master_name $inst]] ? "QN" : "Y"}]
    [$inst findITerm $output] connect $output_net
  }
  note [format "eco: %-18s %-6s %-24s %-22s %5.1f um  %s" $name $function [$inst getName] [master_name $inst] $cost $reason]
}

proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend new_nets $net
  return $net
}

# Summary registers
# Both take free spare flops nearest the STATUS registers.
set status_anchor [centre [list [instance_xy $read_flop(5)] [instance_xy $read_flop(6)] \
  [instance_xy [find_instance {u_register_block.sticky_committed$_SDFFE_PP0P_}]]]]
foreach kind {corrected uncorrectable} {
  set seen_n($kind) [new_net eco_${kind}_seen_n]
  set seen_d($kind) [new_net eco_${kind}_seen_d]
  set flop_choice($kind) [take_spare DFF [list $status_anchor]]
  set seen_flop($kind) [lindex $flop_choice($kind) 0]
}

# Clock of the summary registers
# Each spare flop's clock leaves its tie and joins the nearest leaf net of
# the STATUS registers' clock.
set leaves {}
foreach inst [$block getInsts] {
  if {[string match {u_register_block.*} [$inst getName]] && [is_sequential $inst]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getName] ne [[pin_net $read_flop(5) CLK] getName]} {
      lappend leaves [$clock getNet]
    }
  }
}
lappend leaves [pin_net $read_flop(5) CLK]
set leaves [lsort -unique $leaves]
foreach kind {corrected uncorrectable} {
  set flop $seen_flop($kind)
  set best ""
  foreach leaf_net $leaves {
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set gap [distance [instance_xy [$iterm getInst]] [instance_xy $flop]]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $leaf_net $gap [$iterm getInst]]
      }
    }
  }
  set leaf($kind) [lindex $best 0]
  note [format "eco: clock of %s joins %s, whose nearest sink %s is %.1f um away" \
    [$flop getName] [$leaf($kind) getName] [[lindex $best 2] getName] [lindex $best 1]]
}

set bit_of(corrected) 5
set bit_of(uncorrectable) 6

# Read path
# read_data[bit] also takes the summary bit on a register read of word 1.
# The new term enters the B input of the OAI21 that feeds the register,
# two gates after the decode, because that path is the tightest:
#   status_read = NOR2(decode_n, reset)          word 1, not in reset
#   select_n    = INV(select)                    no load and no reset
#   shown_when  = NOR2(seen_n, select_n)         seen and loading
#   term_n      = INV(term)                      old last term inverted
#   term_new    = AOI22(shown_when, status_read, term_n, 1)
# so the OAI21 gives its old value OR (seen AND a STATUS read). These
# gates take their spares before the summary logic, nearest the read gates.
set status_read [new_net eco_status_read]
set select_n [new_net eco_status_select_n]
foreach kind {corrected uncorrectable} {
  set bit $bit_of($kind)
  set shown_when($kind) [new_net eco_${kind}_shown_when]
  set term_n($kind) [new_net eco_${kind}_term_n]
  set term_new($kind) [new_net eco_${kind}_term]

  set choice [take_spare AOI22 [list [instance_xy $read_gate($bit)]]]
  connect_spare ${kind}_term AOI22 $choice [dict create a1 $shown_when($kind) a2 $status_read b1 $term_n($kind) \
    b2 [tie_net [lindex $choice 0] high]] $term_new($kind) "nearest AOI22 to the read gate of bit $bit"
  set term_xy($kind) [instance_xy [lindex $choice 0]]

  set choice [take_spare INV [list $term_xy($kind) [driver_xy $read_term($bit)]]]
  connect_spare ${kind}_term_n INV $choice [dict create a $read_term($bit)] $term_n($kind) "nearest to the old term and the new one"

  # Move the read gate's B input to the new term
  set pin [$read_gate($bit) findITerm B]
  release [$pin getNet]
  lappend cut [$pin getNet]
  $pin disconnect
  $pin connect $term_new($kind)
}
set read_xy [centre [list $term_xy(corrected) $term_xy(uncorrectable)]]
set choice [take_spare NOR2 [list $read_xy [driver_xy $read_status_n]]]
connect_spare status_read NOR2 $choice [dict create a $read_status_n b $reset_net] $status_read "nearest to both term gates and the decode"
foreach kind {corrected uncorrectable} {
  set choice [take_spare NOR2 [list $term_xy($kind) [instance_xy $seen_flop($kind)]]]
  connect_spare ${kind}_shown_when NOR2 $choice [dict create a $seen_n($kind) b $select_n] $shown_when($kind) \
    "nearest to its term gate and its register"
  set shown_xy($kind) [instance_xy [lindex $choice 0]]
}
set choice [take_spare INV [list $shown_xy(corrected) $shown_xy(uncorrectable)]]
connect_spare status_select_n INV $choice [dict create a [lindex $read_select_tree end]] $select_n "nearest to both gates that it feeds"

# Summary logic of each bit
# next = reset_n & (event | seen & ~(STATUS write & data bit)), built as
#   any_low  = NAND2(event0_n, event1_n)    events 0 or 1
#   any_high = NAND2(event2_n, event3_n)    events 2 or 3
#   none     = NOR2(any_low, any_high)      no event
#   keep_n   = AOI22(write, data, seen_n, 1) seen and not cleared
#   keep     = INV(keep_n)                  inverted for the AND below
#   d        = AOI22(none, keep, reset, reset)
foreach kind {corrected uncorrectable} {
  set bit $bit_of($kind)
  lassign $event_n($kind) e0 e1 e2 e3
  set flop_xy [instance_xy $seen_flop($kind)]

  set choice [take_spare AOI22 [list $flop_xy]]
  set d_gate($kind) $choice
  set none [new_net eco_${kind}_none]
  set keep [new_net eco_${kind}_keep]
  connect_spare ${kind}_next AOI22 $choice [dict create a1 $none a2 $keep b1 $reset_net b2 $reset_net] $seen_d($kind) \
    "nearest AOI22 to its register"
  set d_xy [instance_xy [lindex $choice 0]]

  set choice [take_spare NOR2 [list $d_xy [driver_xy $e0] [driver_xy $e2]]]
  set any_low [new_net eco_${kind}_any_low]
  set any_high [new_net eco_${kind}_any_high]
  connect_spare ${kind}_none NOR2 $choice [dict create a $any_low b $any_high] $none "nearest to the events and the next-state gate"
  set none_xy [instance_xy [lindex $choice 0]]

  set choice [take_spare NAND2 [list $none_xy [driver_xy $e0] [driver_xy $e1]]]
  connect_spare ${kind}_any_low NAND2 $choice [dict create a $e0 b $e1] $any_low "nearest to events 0 and 1"
  set choice [take_spare NAND2 [list $none_xy [driver_xy $e2] [driver_xy $e3]]]
  connect_spare ${kind}_any_high NAND2 $choice [dict create a $e2 b $e3] $any_high "nearest to events 2 and 3"

  set choice [take_spare INV [list $d_xy $flop_xy]]
  set keep_n [new_net eco_${kind}_keep_n]
  connect_spare ${kind}_keep INV $choice [dict create a $keep_n] $keep "nearest to the next-state gate"
  set keep_xy [instance_xy [lindex $choice 0]]

  set choice [take_spare AOI22 [list $keep_xy $flop_xy [driver_xy $status_write] [driver_xy $write_data($bit)]]]
  connect_spare ${kind}_keep_n AOI22 $choice [dict create a1 $status_write a2 $write_data($bit) b1 $seen_n($kind) b2 [tie_net [lindex $choice 0] high]] \
    $keep_n "nearest AOI22 to the register and the write strobe"

  connect_spare ${kind}_seen DFF $flop_choice($kind) [dict create d $seen_d($kind) clock $leaf($kind)] $seen_n($kind) \
    "nearest free flop to the STATUS registers"
}

# Choose the nets to tap
# A net that only gains pins keeps its wires, and its new pins are wired
# to its nearest wire. For the reset and the read select, whose buffer
# trees span the die, the nearest net of the tree takes the new pins.
proc move_to_nearest {tree name} {
  global gained cut
  set block [ord::get_db_block]
  set moves {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]]} {
        lappend moves $iterm
      }
    }
  }
  foreach iterm $moves {
    set xy [instance_xy [$iterm getInst]]
    set best ""
    foreach net $tree {
      foreach other [$net getITerms] {
        if {[string match spare_* [[$other getInst] getName]]} continue
        set gap [distance $xy [instance_xy [$other getInst]]]
        if {$best eq "" || $gap < [lindex $best 1]} {
          set best [list $net $gap]
        }
      }
    }
    release [$iterm getNet]
    release [lindex $best 0]
    $iterm disconnect
    $iterm connect [lindex $best 0]
    lappend gained [lindex $best 0]
    note [format "eco: %s/%s takes %s of the %s tree, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[lindex $best 0] getName] $name [lindex $best 1]]
  }
}
move_to_nearest $reset_tree reset
move_to_nearest $read_select_tree "read select"

# Buffer the long branches
# A spare that lies over 20 um from every cell of an existing net that it
# reads is fed through a spare buffer taken nearest those cells, so that
# the net's own paths see one small load and a short branch. The clock
# leaf and the STATUS read decode, whose path is the tightest, take none.
set repeat_index 0
foreach net [lsort -unique $gained] {
  if {[lsearch -exact $new_nets $net] >= 0 || [lsearch -exact $cut $net] >= 0} continue
  if {[$net getSigType] eq "CLOCK" || $net eq $read_status_n || [$net getName] in [lmap leaf_net $leaves {$leaf_net getName}]} continue
  set own {}
  set far {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $used [$iterm getInst]] < 0} {
      lappend own [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $used $inst] < 0} continue
    set gap [tcl::mathfunc::min {*}[lmap other $own {distance [instance_xy $other] [instance_xy $inst]}]]
    if {$gap > 20.0} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  set sinks [centre [lmap iterm $far {instance_xy [$iterm getInst]}]]
  set anchor [lindex [lsort -real -index 0 [lmap other $own {list [distance [instance_xy $other] $sinks] [instance_xy $other]}]] 0 1]
  set repeated [new_net eco_repeat_$repeat_index]
  incr repeat_index
  foreach iterm $far {
    release $net
    $iterm disconnect
    $iterm connect $repeated
  }
  set choice [take_spare BUF [list $anchor]]
  connect_spare repeat_[$net getName] BUF $choice [dict create a $net] $repeated \
    "nearest buffer to the cells of [$net getName], for [llength $far] spare inputs over 20 um away"
}

# Restore dont_touch on the spares and the nets that had it
foreach inst $used {
  $inst setDoNotTouch true
}
foreach net [lsort -unique $released] {
  $net setDoNotTouch true
}

# Write the nets that the route stage wires
# new: every wire is new; cut: lost a pin, rewired whole; tap: gained pins
# only, keeps its wires and gets a branch.
set cut_names [lsort -unique [lmap net $cut {$net getName}]]
set new_names [lsort -unique [lmap net $new_nets {$net getName}]]
set list [open $out/eco_nets.tsv w]
foreach name $new_names {
  puts $list "new\t$name"
}
foreach name $cut_names {
  if {$name ni $new_names} {
    puts $list "cut\t$name"
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach name [lsort -unique [lmap net $gained {$net getName}]] {
  if {$name ni $new_names && $name ni $cut_names} {
    set pins {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {[lsearch -exact $used [$iterm getInst]] >= 0} {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$pins ne ""} {
      puts $list "tap\t$name\t[join $pins { }]"
    }
  }
}
close $list
note "eco: [llength $used] spares taken, [llength $new_names] new nets, [llength $cut_names] nets cut"
close $report

# List dont_touch for the final views, which are read back from a DEF
set marks [open $out/eco_dont_touch.tsv w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $marks "inst\t[$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $marks "net\t[$net getName]"
  }
}
close $marks

write_db $out/eco_connected.odb
write_def $out/eco_connected.def
