# Clock insertion and skew report

set clock_dir $::env(CLOCK_DIR)
set insertion_limit $::env(INSERTION_LIMIT_PS)
set axi_insertion_limit $::env(AXI_INSERTION_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)
set hold_buffer_limit $::env(HOLD_BUFFER_LIMIT_PCT)
lassign $::env(RETURN_LEAD_AIM_PS) lead_low lead_high
set flat_report $::env(FLAT_REPORT)
set cell_mix_report $::env(CELL_MIX_REPORT)
set report_file $::env(REPORT)
set table_file [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : ""}]
set inputs_note [expr {[info exists ::env(INPUTS_NOTE)] ? $::env(INPUTS_NOTE) : $clock_dir}]
set corners {slow fast}

# Read the measurement of each corner
set missing [lmap corner $corners {expr {[file exists $clock_dir/$corner.tsv] ? [continue] : "$clock_dir/$corner.tsv"}}]
if {[llength $missing]} {
  puts "clock: missing [join $missing {, }]"
  exit 1
}
set groups {}
set pins {}
set pairs {}
foreach corner $corners {
  set file [open $clock_dir/$corner.tsv]
  foreach line [split [string trim [read $file]] \n] {
    switch [lindex $line 0] {
      "#" - "" {}
      group {
        lassign $line - name clock count low mean high late
        dict set groups $name clock $clock
        dict set groups $name $corner [list $count $low $mean $high $late]
      }
      pin {
        lassign $line - name clock count low mean high late
        dict set pins $name $corner $mean
      }
      pair {
        lassign $line - title kind senders receivers
        dict set pairs $title kind $kind
        dict set pairs $title $corner [list $senders $receivers]
      }
      default {
        puts "clock: unknown record in $clock_dir/$corner.tsv: [string range $line 0 60]"
        exit 1
      }
    }
  }
  close $file
}
foreach {kind found} [list groups $groups pairs $pairs] {
  dict for {name values} $found {
    foreach corner $corners {
      if {![dict exists $values $corner]} {
        puts "clock: $name is measured at the [lindex [lsearch -inline -not $corners $corner] 0] corner only"
        exit 1
      }
    }
  }
}
if {![dict size $groups] || ![dict size $pairs]} {
  puts "clock: $clock_dir holds no groups or no pairs"
  exit 1
}

# Judge the insertion of each group and the spread of each domain
# Insertion takes the latest late arrival, and spread the range of the
# mid arrivals.
set failures {}
set insertion_rows {}
set domain_rows {}
dict for {name values} $groups {
  set clock [dict get $values clock]
  set limit [expr {$clock eq "axi_clk" ? $axi_insertion_limit : $insertion_limit}]
  if {[string match "domain *" $name]} {
    set row [list $clock [lindex [dict get $values slow] 0]]
    set verdict pass
    foreach corner $corners {
      lassign [dict get $values $corner] count low mean high late
      set spread [expr {$high - $low}]
      lappend row [format %.1f $spread]
      if {$spread > $skew_limit} {
        set verdict FAIL
        lappend failures "the $clock domain spreads over [format %.1f $spread] ps at the $corner corner, over the limit of $skew_limit ps"
      }
    }
    lappend domain_rows [concat $row $skew_limit $verdict]
    continue
  }
  set row [list $name $clock [lindex [dict get $values slow] 0]]
  set verdict pass
  foreach corner $corners {
    lassign [dict get $values $corner] count low mean high late
    lappend row [format "%.1f (%.1f to %.1f)" $mean $low $high] [format %.1f $late]
    if {$late > $limit} {
      set verdict FAIL
      lappend failures "$name: insertion [format %.1f $late] ps on $clock at the $corner corner exceeds the limit of $limit ps"
    }
  }
  lappend insertion_rows [concat $row $limit $verdict]
}

# Judge each communicating pair
# Skew is the largest difference between any sender and any receiver.
# The return buffers' lead over the return registers, taken between the
# two means, is an aim of the clock build and is reported, not judged.
set pair_rows {}
set lead_rows {}
dict for {title values} $pairs {
  set kind [dict get $values kind]
  set row [list $title]
  set verdict pass
  set missed {}
  foreach corner $corners {
    lassign [dict get $values $corner] senders receivers
    lassign $senders send_count send_low send_mean send_high
    lassign $receivers receive_count receive_low receive_mean receive_high
    if {$kind eq "lead"} {
      set lead [expr {$send_mean - $receive_mean}]
      lappend row [format %.1f $lead]
      if {$lead < $lead_low || $lead > $lead_high} {
        lappend missed $corner
      }
    } else {
      set skew [expr {max(abs($send_high - $receive_low), abs($receive_high - $send_low))}]
      lappend row [format %.1f $skew]
      if {$skew > $skew_limit} {
        set verdict FAIL
        lappend failures "$title: skew [format %.1f $skew] ps at the $corner corner exceeds the limit of $skew_limit ps"
      }
    }
  }
  set senders [lindex [dict get $values slow] 0 0]
  set receivers [lindex [dict get $values slow] 1 0]
  if {$kind eq "lead"} {
    if {![llength $missed]} {
      set note "within its aim"
    } elseif {[llength $missed] == 1} {
      set note "outside its aim at the [lindex $missed 0] corner"
    } else {
      set note "outside its aim at both corners"
    }
    lappend lead_rows [linsert $row end "$lead_low to $lead_high" $note]
  } else {
    lappend pair_rows [concat [linsert $row 1 $senders $receivers] $skew_limit $verdict]
  }
}
if {![llength $lead_rows]} {
  puts "clock: $clock_dir gives no lead of a return buffer"
  exit 1
}

# Read flat hold on the returns at the fast corner
# Every group must have its line, or the return hold goes unjudged.
if {![file exists $flat_report]} {
  puts "clock: missing $flat_report"
  exit 1
}
set file [open $flat_report]
set flat_text [read $file]
close $file
set return_hold {}
foreach line [split $flat_text \n] {
  if {[regexp {^hold, (u_group\d) returns to u_reorder\s+(\S+)\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s*$} $line -> instance corner worst]} {
    if {$corner ne "fast"} {
      puts "clock: $flat_report times the $corner corner, not the fast one"
      exit 1
    }
    dict set return_hold $instance $worst
  }
}
set hold_rows {}
for {set g 0} {$g < 4} {incr g} {
  if {![dict exists $return_hold u_group$g]} {
    puts "clock: $flat_report gives no hold figure for the returns of u_group$g"
    exit 1
  }
  set worst [dict get $return_hold u_group$g]
  set verdict pass
  if {$worst < 0} {
    set verdict FAIL
    lappend failures "u_group$g returns to u_reorder: flat hold [format %.1f $worst] ps at the fast corner is negative"
  }
  lappend hold_rows [list "u_group$g returns, flat hold at the fast corner" "[format %.1f $worst] ps" "at least 0 ps" $verdict]
}

# Read the hold buffer share of pb_reorder
# A layout from before hold repair gives no share, which fails.
if {![file exists $cell_mix_report]} {
  puts "clock: missing $cell_mix_report"
  exit 1
}
set file [open $cell_mix_report]
set cell_mix_text [read $file]
close $file
if {![regexp {(?n)^Cell mix of pb_reorder$} $cell_mix_text]} {
  puts "clock: $cell_mix_report is not the cell mix of pb_reorder"
  exit 1
}
if {![regexp {(?n)^Hold buffers\s+(\d+\.\d+)% \((\d+) cells} $cell_mix_text -> hold_share hold_cells]} {
  puts "clock: $cell_mix_report gives no hold buffer share"
  exit 1
}
set verdict pass
if {$hold_share > $hold_buffer_limit} {
  set verdict FAIL
  lappend failures "pb_reorder: hold buffers take [format %.2f $hold_share]% of the cell area, over the limit of $hold_buffer_limit%"
}
lappend hold_rows [list "pb_reorder hold buffers" "[format %.2f $hold_share]% of cell area ($hold_cells cells)" \
  "at most $hold_buffer_limit%" $verdict]

# Take the clk spread of both corners
if {![dict exists $groups "domain clk"]} {
  puts "clock: $clock_dir gives no spread of the clk domain"
  exit 1
}
set spreads [lmap corner $corners {
  lassign [dict get $groups "domain clk" $corner] count low mean high late
  expr {$high - $low}
}]
set spread [tcl::mathfunc::max {*}$spreads]
lappend hold_rows [list "clk spread, worse corner" [format "%.1f ps" $spread] "at most $skew_limit ps" \
  [expr {$spread > $skew_limit ? "FAIL" : "pass"}]]

set pin_rows [lmap name [dict keys $pins] {
  list $name [format %.1f [dict get $pins $name slow]] [format %.1f [dict get $pins $name fast]]
}]

# Lay out a table as plain text or as reStructuredText
proc layout {header rows rst} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set line {apply {{widths cells} {
    string trimright [join [lmap width $widths cell $cells {format %-*s $width $cell}] "  "]
  }}}
  set lines [list [{*}$line $widths $header]]
  if {$rst} {
    set lines [list $rule [lindex $lines 0] $rule]
  }
  foreach row $rows {
    lappend lines [{*}$line $widths $row]
  }
  if {$rst} {
    lappend lines $rule
  }
  join $lines \n
}

set insertion_header {Sinks Clock Count "Slow mean (range)" "Slow late" "Fast mean (range)" "Fast late" Limit Result}
set pin_header {Instance "Slow" "Fast"}
set domain_header {Domain Sinks "Slow spread" "Fast spread" Limit Result}
set pair_header {Pair Senders Receivers "Slow skew" "Fast skew" Limit Result}
set lead_header {Returns "Slow lead" "Fast lead" Aim Note}
set hold_header {Item Figure Limit Result}
set verdict [expr {[llength $failures] ? "FAIL" : "pass"}]

# Write the report
set report [open $report_file w]
puts $report "Clock insertion and skew of the flat slice, in ps, from the clk port"
puts $report "Inputs: $inputs_note"
puts $report "Return hold from $flat_report, hold buffers from $cell_mix_report"
foreach {title header rows} [list "Insertion by sink group" $insertion_header $insertion_rows \
    "Partition clk pins (mid arrival)" $pin_header $pin_rows \
    "Spread within each domain" $domain_header $domain_rows \
    "Communicating pairs" $pair_header $pair_rows \
    "Hold into the return buffers" $hold_header $hold_rows \
    "Return buffer lead over the return registers, not judged" $lead_header $lead_rows] {
  puts $report "\n$title\n\n[layout $header $rows 0]"
}
puts $report "\nVerdict: $verdict"
foreach failure $failures {
  puts $report "  $failure"
}
close $report

# Write the table for the documents
if {$table_file ne ""} {
  set table [open $table_file w]
  puts $table "Clock insertion and skew"
  puts $table "========================"
  puts $table ""
  puts $table "This page is generated by ``scripts/clock_insertion.tcl`` and"
  puts $table "``scripts/clock_report.tcl`` through ``make clock-table``. Its inputs are"
  puts $table "$inputs_note."
  puts $table "Edit the scripts, not this page."
  puts $table ""
  puts $table "The slice is timed flat, one corner at a time, with the top's final netlist,"
  puts $table "the partitions' final netlists and every level's extracted parasitics. Each"
  puts $table "figure is the clock arrival from the ``clk`` port in ps. The mean and range"
  puts $table "are taken midway between the early and late arrival, so they carry no"
  puts $table "variation derate, and the late column is the latest derated arrival, which"
  puts $table "the insertion limit is held to. Macro groups count every clock pin of their"
  puts $table "macros, both ports of a regfile included."
  puts $table ""
  puts $table "Insertion delay"
  puts $table "---------------"
  puts $table ""
  puts $table [layout $insertion_header $insertion_rows 1]
  puts $table ""
  puts $table "Each partition's clock pin is reached at these times, taken at the cells that"
  puts $table "its ``clk`` net drives inside the instance."
  puts $table ""
  puts $table [layout $pin_header $pin_rows 1]
  puts $table ""
  puts $table "Skew"
  puts $table "----"
  puts $table ""
  puts $table "The spread of a domain is the range of the mid arrivals over all of its sinks"
  puts $table "in every level."
  puts $table ""
  puts $table [layout $domain_header $domain_rows 1]
  puts $table ""
  puts $table "A pair's senders are the registers that launch into the boundary pins and its"
  puts $table "receivers the sinks that capture from them on the other side. Its skew is the"
  puts $table "largest difference between any sender and any receiver."
  puts $table ""
  puts $table [layout $pair_header $pair_rows 1]
  puts $table ""
  puts $table "Hold into the return buffers"
  puts $table "----------------------------"
  puts $table ""
  puts $table "The regfile clocks of the return buffers are aimed $lead_low to $lead_high ps ahead of"
  puts $table "each group's return registers, so that the returns hold at the fast corner"
  puts $table "without filling ``pb_reorder`` with hold buffers. The check judges what the"
  puts $table "aim is for: flat hold at the fast corner on the returns of every group"
  puts $table "(``make flat-timing-fast``), the hold buffers' share of ``pb_reorder``'s cell"
  puts $table "area (``make cell-mix-pb_reorder``) and the spread of the ``clk`` domain."
  puts $table ""
  puts $table [layout $hold_header $hold_rows 1]
  puts $table ""
  puts $table "The lead is taken between the means of the return registers and of the"
  puts $table "group's five regfiles. It is reported beside its aim and is not judged,"
  puts $table "because the regfile branches and the register trees scale differently"
  puts $table "between the corners, so one aim can't hold the window at both."
  puts $table ""
  puts $table [layout $lead_header $lead_rows 1]
  puts $table ""
  if {[llength $failures]} {
    puts $table "The check fails on these figures:"
    puts $table ""
    foreach failure $failures {
      puts $table "- [regsub {^the } $failure {The }]."
    }
  } else {
    puts $table "Every judged figure is within its limit."
  }
  close $table
}

# Give the verdict
foreach failure $failures {
  puts "clock: $failure"
}
foreach row $hold_rows {
  puts "clock: [lindex $row 0] [lindex $row 1], [lindex $row 3]"
}
foreach row $lead_rows {
  puts "clock: [lindex $row 0] leads by [lindex $row 1] (slow) and [lindex $row 2] ps (fast), [lindex $row 4]"
}
puts "clock: [llength $insertion_rows] sink groups, [llength $pair_rows] pairs, [llength $hold_rows] return hold figures, $verdict"
if {[llength $failures] && (![info exists ::env(FAIL_ON_MISS)] || $::env(FAIL_ON_MISS))} {
  exit 1
}
