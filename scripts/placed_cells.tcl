# Cells as placed

set level $::env(LEVEL)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Sort the instances
# Fill, tap and decap cells have no logic function. Tie cells drive nets
# and count as logic, but spare cells and their ties are counted apart by
# their name prefix.
set counts [dict create logic 0 spare 0 fill 0 tap 0 decap 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spare
  } elseif {[$master isBlock]} {
    dict incr counts "block $name"
  } elseif {[string match DECAP* $name]} {
    dict incr counts decap
  } elseif {[$master isFiller]} {
    dict incr counts fill
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts tap
  } else {
    dict incr counts logic
  }
}

# Write the counts
set out [open $::env(COUNTS) w]
dict for {kind count} $counts {
  puts $out "$kind\t$count"
  puts "cells: $level $kind $count"
}
close $out
