# Output budgets as sign-off reads them

# Set each output budget again from its reference register's arrival
# The router's timer counts an output budget that has a reference pin
# from the register's early clock arrival for setup and its late one for
# hold, and credits the clock path that the launch register shares with
# it. Sign-off's timer counts it from the late arrival for setup and the
# early one for hold, with no credit. Each such budget is therefore set
# again as a plain value on its clock, less the register's arrival on
# sign-off's side: setup at the setup corner, hold at the hold corner.
# A plain budget on a generated clock already counts from that clock's
# source latency, so only the arrival below its source is taken off.
# With several corners loaded one value serves all of them, so the other
# corner reads the budget off by the change of the arrival between the
# corners, which is reported.
proc restate_output_budgets {{setup_corner ""} {hold_corner ""}} {
  set file [file tempfile sdc_file .sdc]
  close $file
  write_sdc $sdc_file
  set file [open $sdc_file]
  set lines [split [read $file] \n]
  close $file
  file delete $sdc_file

  # Group the budgets by clock, side, value and register
  set budgets {}
  foreach line $lines {
    if {![string match "set_output_delay *-reference_pin *" $line]} continue
    if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
      $line -> delay clock side reference names]} {
      error "output budgets: cannot read '$line'"
    }
    dict lappend budgets [list $clock $side $delay $reference] {*}$names
  }

  # Read every arrival before the first budget changes
  # With several corners loaded, the register that the constraints pick
  # stands nearest the mean arrival over all corners, while sign-off's
  # stands nearest the mean of its one corner. Its arrivals are therefore
  # moved by its distance from each corner's mean.
  set corners [lsort -unique [list $setup_corner $hold_corner]]
  set arrivals {}
  dict for {key ports} $budgets {
    lassign $key clock side delay reference
    foreach corner $corners {
      if {[dict exists $arrivals $clock $reference $corner]} continue
      lassign [network_arrival $clock $reference $corner] early late
      if {[llength $corners] > 1} {
        set shift [expr {[mean_clock_arrival $clock $corner] - [lindex [rising_arrival $clock $reference $corner] 2]}]
        set early [expr {$early + $shift}]
        set late [expr {$late + $shift}]
      }
      dict set arrivals $clock $reference $corner [list $early $late]
    }
  }

  # Set the budgets
  # Offset is how much more slack the other corner reads than it would
  # from its own arrival.
  set restated {}
  set offset {max 0.0 min 0.0}
  dict for {key ports} $budgets {
    lassign $key clock side delay reference
    if {$side eq "max"} {
      set corner $setup_corner
      set other $hold_corner
      set index 1
    } else {
      set corner $hold_corner
      set other $setup_corner
      set index 0
    }
    set arrival [lindex [dict get $arrivals $clock $reference $corner] $index]
    set_output_delay -clock $clock -$side [expr {$delay - $arrival}] [get_ports $ports]
    set other_arrival [lindex [dict get $arrivals $clock $reference $other] $index]
    set gap [expr {$side eq "max" ? $arrival - $other_arrival : $other_arrival - $arrival}]
    dict set offset $side [expr {max([dict get $offset $side], $gap)}]
    foreach port $ports {
      dict set restated $port $side $reference
    }
  }

  set count [dict size $restated]
  if {[llength $corners] < 2} {
    puts "output budgets: $count ports counted from their registers' late arrival for setup and early arrival for hold"
  } else {
    puts "output budgets: $count ports counted from their registers' late arrival at $setup_corner for setup\
      and early arrival at $hold_corner for hold"
    puts "output budgets: the $hold_corner corner reads up to [format %.1f [dict get $offset max]] ps more setup slack\
      and the $setup_corner corner up to [format %.1f [dict get $offset min]] ps more hold slack than sign-off"
  }
  return $restated
}

# Early and late arrival of a rising clock at a register, below the
# clock's source where the clock is generated
proc network_arrival {clock pin corner} {
  lassign [rising_arrival $clock $pin $corner] early late
  set generated [get_clocks $clock]
  if {[get_property $generated is_generated]} {
    lassign [rising_arrival $clock [get_full_name [get_property $generated sources]] $corner] source_early source_late
    set early [expr {$early - $source_early}]
    set late [expr {$late - $source_late}]
  }
  list $early $late
}

proc rising_arrival {clock pin corner} {
  set options [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text [list report_arrival {*}$options -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "output budgets: no rising edge of $clock arrives at $pin"
  }
  list $early $late [expr {($early + $late) / 2}]
}
