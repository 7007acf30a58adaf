# Power grid: M1 and M2 rails, straps on M8 and M9, SRAMs joined from their M4 pins, bumps on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails reach M9 through stacks at each M9 strap of their net. M8 runs the same way as the rails, and the grid
# builder stops on rails that no crossing layer above them holds (PDN-0179), so the M8 straps stand in a grid of
# their own. The rail stacks are held to three cuts across: at full strap width each stack would close about
# fifteen tracks of M3 to M6 at every rail, and with two cuts their M8 piece is under M8's minimum area.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12 -offset 4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 3 -cut_pitch 0.078

# Thin M8 straps over the core, each centred on a rail of its own net, one on every third rail of each net. At
# 0.2 um (five times the minimum width) a strap leaves 0.15 um to the stack pieces on the rails of the other net
# beside it, which passes the 0.12 um that M8 needs next to a strap of that width. The straps tie the M9 straps
# to each other across the die and carry each SRAM's current to several of them.
define_pdn_grid -name straps -voltage_domains Core
add_pdn_stripe -grid straps -layer M8 -width 0.2 -spacing 0.61 -pitch 1.62 -offset 0.27 -starts_with POWER
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch 0.114

# Each SRAM gets M5 straps over its body, joined down to its M4 pins and up to the M8 straps. Two straps of
# each net carry its 3 mW. They keep 2 um from both long edges, so that the signal pins along one edge have
# M5 free to leave by, and M5 to M7 over the body stay open for the buses that cross the SRAM row.
define_pdn_grid -name sram -voltage_domains Core -macro -cells fakeregfile_128x64 -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 1.224 -pitch 2.88 -offset 2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8 -max_columns 2
pdngen -dont_add_pins

# Rail stacks under an M8 strap of their own net lose their V8 cuts, which would stand within the spacing of the
# strap's own array to M9 at the same M9 strap. Their V7 cuts land on the strap.
foreach name {VDD VSS} {
  set straps {}
  set stacks {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M8"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M8" && [$box yMax] - [$box yMin] < 0.1 * $dbu} {
        lappend stacks $box
      }
    }
  }
  foreach box $stacks {
    foreach strap $straps {
      lassign $strap left bottom right top
      if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
        odb::dbSBox_destroy $box
        break
      }
    }
  }
}

set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
foreach name {VDD VSS} {
  set columns {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend columns [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  dict set strap_columns $name $columns
}

# Bumps: each net has a 16 um pad every 40 um, the two nets staggered by 20 um, and the array is centered on
# the core. The supply pins are the M9 straps under each pad, where the package feeds the grid, cut to the
# straps' ends in the edge rows. At 50 um, with the array starting 25 um and 50 um inside the core, the west band
# with the clock roots had no ground bump within 34 um and dropped 4.3% on VSS.
set pad [expr {round(8.0 * $dbu)}]
set bump_pitch [expr {round(40.0 * $dbu)}]
foreach {name offset} {VDD 15.0 VSS 35.0} {
  set net [$block findNet $name]
  set term [odb::dbBTerm_create $net $name]
  $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $term setIoType INOUT
  for {set x [expr {[$core xMin] + round($offset * $dbu)}]} {$x + $pad <= [$core xMax]} {incr x $bump_pitch} {
    for {set y [expr {[$core yMin] + round($offset * $dbu)}]} {$y + $pad <= [$core yMax]} {incr y $bump_pitch} {
      foreach column [dict get $strap_columns $name] {
        lassign $column left right bottom top
        if {$right > $x - $pad && $left < $x + $pad && $top > $y - $pad && $bottom < $y + $pad} {
          set pin [odb::dbBPin_create $term]
          odb::dbBox_create $pin [$tech findLayer M9] [expr {max($left, $x - $pad)}] [expr {max($bottom, $y - $pad)}] \
            [expr {min($right, $x + $pad)}] [expr {min($top, $y + $pad)}]
          $pin setPlacementStatus FIRM
        }
      }
    }
  }
}

# Every supply shape must reach the grid.
check_power_grid -net VDD -error_file $::env(FLOW_DIR)/power_VDD.txt
check_power_grid -net VSS -error_file $::env(FLOW_DIR)/power_VSS.txt
