# Floorplan

source flow/setup.tcl

# Read design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_verilog $build/synth.v
link_design $level
read_sdc constraints/$level.func.sdc
check_constraints floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Measure cell area
# Flops count at the area of their scan twin, which replaces them next.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts "floorplan: cell area [format %.1f $cell_area] um2 with scan flops"

# Place macros and pins
source flow/$level/floorplan.tcl

# Check the pins against the M5 straps
# The straps reach the pin edges, so a pin on M5 must stay two tracks
# clear of every strap that the power grid will draw.
set layer [[ord::get_db_tech] findLayer M5]
set keep [expr {2 * [ord::dbu_to_microns [$layer getPitch]]}]
set crowded {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $layer} continue
      set x [ord::dbu_to_microns [$box xCenter]]
      foreach centre [list $strap_offset [expr {$strap_offset + $strap_width + $strap_spacing}]] {
        set phase [expr {fmod($x - $centre, $strap_pitch)}]
        set distance [expr {min(abs($phase), $strap_pitch - abs($phase))}]
        if {$distance < $strap_width / 2 + $keep} {
          lappend crowded [$bterm getName]
        }
      }
    }
  }
}
if {[llength $crowded]} {
  error "floorplan: [llength $crowded] pins on M5 lie on or beside a strap, [lrange $crowded 0 4]"
}
puts "floorplan: [llength [$block getBTerms]] pins placed, none on or beside an M5 strap"

# Cut rows at the keep-outs and add taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Measure utilization
set row_area [row_area $block]
puts "floorplan: [format %.1f%% [expr {100.0 * $cell_area / $row_area}]] of [format %.1f $row_area] um2 of rows"

# Check macros
set die [$block getDieArea]
set macro_insts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is not placed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro [$inst getName] stands in [$inst getOrient], not upright"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro [$inst getName] leaves the die"
  }
  foreach other $macro_insts {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macro_insts $inst
}
puts "floorplan: [llength $macro_insts] macros placed"

write_db $build/1_floorplan.odb
