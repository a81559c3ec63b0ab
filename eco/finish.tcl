# ECO final views

set out $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set partition_root [expr {[info exists ::env(PARTITION_ROOT)] ? $::env(PARTITION_ROOT) : [file dirname $out]}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach partition {pb_group pb_reorder} {
  read_lef $partition_root/$partition/$partition.lef
}
read_def $out/final.def
set block [ord::get_db_block]

# Restore dont_touch, which a DEF does not carry
set marks [open $out/eco_dont_touch.tsv]
set restored 0
while {[gets $marks line] >= 0} {
  lassign [split $line "\t"] kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco: $kind $name of the connected database is missing"
  }
  $object setDoNotTouch true
  incr restored
}
close $marks
puts "eco: dont_touch restored on $restored objects"

# Check the routing
drt::check_drc -output_file $out/reports/eco_final.drc
set drc_count [llength [regexp -all -inline {violation type} [read [open $out/reports/eco_final.drc]]]]
puts "eco: $drc_count routing violations after the ECO"
if {$drc_count > 0} {
  error "eco: the spliced wiring has $drc_count routing violations, listed in $out/reports/eco_final.drc"
}

write_db $out/final.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $out/final.v
