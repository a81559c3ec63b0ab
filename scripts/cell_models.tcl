# Cell models for netlist simulation

set kit_dir [lindex $argv 0]
set output [lindex $argv 1]

# Read the kit's models
# The kit models the RVT cells only. LVT and SLVT cells have the same
# function, so each model is written once for every threshold voltage.
set text ""
foreach group {INVBUF SIMPLE AO OA SEQ} {
  set files [glob -nocomplain $kit_dir/asap7sc7p5t_${group}_RVT_TT_*.v]
  if {[llength $files] != 1} {
    error "cell models: expected one $group model in $kit_dir, found [llength $files]"
  }
  set file [open [lindex $files 0]]
  set models [read $file]
  close $file

  # Delay flop and latch outputs by 10 ps
  # A flop behind a clock gate takes its edge a delta later than one on
  # the bare clock. The delay keeps it from capturing data launched at
  # the same edge, whatever order the simulator takes.
  if {$group eq "SEQ"} {
    set models [regsub -all {\mbuf \((QN?),} $models {buf #(0.01) (\1,}]
  }
  append text $models\n
}
set file [open $kit_dir/empty.v]
append text [read $file]\n
close $file

# Write one copy for each threshold voltage
set file [open $output w]
foreach suffix {R L SL} {
  puts $file [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$suffix]
}
close $file
puts "cell models: [llength [regexp -all -inline {\nmodule } $text]] cells in 3 threshold voltages written to $output"
