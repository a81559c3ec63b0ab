# ECO picture

set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
source flow/pb_top/settings.tcl

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition $partitions {
  read_lef [file dirname $out]/$partition/$partition.lef
}
read_def $out/final.def

# Show the cells and the new wiring only
# The spares in use and every net that the ECO wired are highlighted over
# the placed cells of the top's west part.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
set names {}
set list [open $out/eco_routed_nets.tsv]
while {[gets $list line] >= 0} {
  lappend names [lindex [split $line \t] 1]
}
close $list
foreach name $names {
  select -type Net -name $name -highlight 0
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *_tie_* [$inst getName]]} {
        select -type Inst -name [$inst getName] -highlight 1
      }
    }
  }
}
save_image -area {25 0 135 125} -width 1600 $::env(IMAGE)
