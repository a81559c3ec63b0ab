# Power grid

source flow/setup.tcl
read_db $build/2_scan.odb

set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M5 straps cross the macros' M4 supply pins, and the M6 straps are the
# block's supply pins for the top. The pitches of each level come from its
# current and drop map (Second routes of the partitions, Power grid).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $upper_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro supplies
# The solver draws each macro's current at the middle of its M4 supply
# pins. A level whose macros draw much current for their width gives each
# one a wide strap pair on its middle, so that the current has the
# shortest way up, and that width takes the kit's single-bar vias.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
if {$macro_strap_width > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      break
    }
  }
  add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing 0.072 -pitch $macro_width \
    -offset [expr {$macro_width / 2 - ($macro_strap_width + 0.072) / 2}] -starts_with POWER
  add_pdn_connect -grid macros -layers {M5 M6}
}
add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1

pdngen

# Shorten the M4 pads on the macro pins
# The grid fills each crossing of a macro strap and an M4 supply pin, so
# the pad is as tall as the pin, 0.096 um, an even multiple of the
# layer's width that the kit forbids. A parent that draws no macro pins
# sees the pad alone. One cut in a 0.072 um pad is legal alone, and the
# pad is lowered by 0.012 um to keep its edges on the M4 grid.
set pad_vias 0
foreach via [$block getVias] {
  if {![$via hasParams]} continue
  set params [$via getViaParams]
  if {[[$params getBottomLayer] getName] ne "M4"} continue
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M4"} { set pad_height [$box getDY] }
  }
  if {[$params getNumCutRows] != 1 || $pad_height != [ord::microns_to_dbu 0.096]} {
    error "power grid: macro via [$via getName] is not one cut on a 0.096 um pin"
  }
  $params setYBottomEnclosure [ord::microns_to_dbu 0.024]
  $params setYBottomOffset [ord::microns_to_dbu -0.012]
  $via setViaParams $params
  incr pad_vias
}
puts "power grid: $pad_vias macro via definitions with 0.072 um M4 pads"

# Keep supply pins on M6 only
# The grid also makes pins where the rails above the macros meet the block
# edge, but the top joins the block from above on M6 alone.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
}

# Check that the grid stays inside the die
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        set shape [expr {[$box isVia] ? "via" : "[[$box getTechLayer] getName] wire"}]
        error "power grid: a $net_name $shape reaches past the die edge"
      }
    }
  }
}

# Check every supply pin
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {[incr open] <= 10} {
        puts "power grid: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open} {
  error "power grid: $open supply pins are unconnected"
}

# Check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "power grid: every supply pin reaches VDD or VSS"

write_db $build/3_power.odb
