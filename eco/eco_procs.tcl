# ECO database queries

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_sequential {inst} {
  return [regexp {^(S?DFF|DFF|SDF|ICG|DHL|DLL)} [master_name $inst]]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return [lsort -unique $nets]
}

# Centre of an instance in um
proc instance_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Follow buffers back to the net that feeds them
proc buffer_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [master_name [$driver getInst]]]} {
      return $net
    }
    set net [pin_net [$driver getInst] A]
  }
}

# Every net of a buffer tree, its root first
proc buffer_tree {root} {
  set tree [list $root]
  set index 0
  while {$index < [llength $tree]} {
    set net [lindex $tree $index]
    incr index
    foreach load [net_loads $net] {
      set inst [$load getInst]
      if {[string match BUF* [master_name $inst]] && ![$inst isDoNotTouch]} {
        lappend tree [pin_net $inst Y]
      }
    }
  }
  return $tree
}

# Logic value of a net from the values of its source nets
# The cell functions come from the Liberty that the session has read.
proc net_value {net sources} {
  set name [$net getName]
  if {[dict exists $sources $name]} {
    return [dict get $sources $name]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "eco: net $name has no driver and no given value"
  }
  set inst [$driver getInst]
  if {[is_sequential $inst]} {
    error "eco: net $name comes from register [$inst getName], which has no given value"
  }
  set function [function_of [master_name $inst] [[$driver getMTerm] getName]]
  set expression $function
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    set value [net_value [$iterm getNet] $sources]
    regsub -all "\\m${pin}\\M" $expression $value expression
  }
  regsub -all {\*} $expression {\&\&} expression
  regsub -all {\+} $expression {||} expression
  return [expr "($expression) ? 1 : 0"]
}

proc function_of {master pin} {
  set pins [get_lib_pins -quiet */$master/$pin]
  if {[llength $pins] == 0} {
    error "eco: no Liberty function for $master/$pin"
  }
  return [get_property [lindex $pins 0] function]
}
