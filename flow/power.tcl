# Power grid: M1 and M2 rails, straps on M7 to M9, SRAMs joined from their M4 pins, bumps on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails join sparse M7 straps, which cross the M8 straps, which cross M9. M7 is needed because M8 runs
# the same way as the rails, and the router's grid builder stops on rails that no crossing layer above them
# holds. M8 straps repeat every 12 um for each net, so every SRAM (33.6 um tall) has straps of both nets
# above it. The via stacks from the rails to M7 are held to two cuts across: at full strap width each stack
# would close about fifteen tracks of M3 to M6 at every rail.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 5.456 -pitch 12 -offset 1
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.4 -pitch 12 -offset 2
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.4 -pitch 12 -offset 4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each SRAM gets M5 straps over its body, joined down to its M4 pins and up to the M8 straps. Two straps of
# each net carry its 3 mW. They keep 2 um from both long edges, so that the signal pins along one edge have
# M5 free to leave by, and M5 to M7 over the body stay open for the buses that cross the SRAM row.
define_pdn_grid -name sram -voltage_domains Core -macro -cells fakeregfile_128x64 -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 1.224 -pitch 2.88 -offset 2
add_pdn_connect -grid sram -layers {M4 M5}
# Each stack from an M5 strap to an M8 strap is held to seven rows of cuts at 80 nm, three across. The
# generator's own array spans the whole 1.6 um of the M8 strap, which leaves an M6 shape taller than the 0.64 um
# that a horizontal M6 wire may be and puts the V6 cuts 34 nm apart, where 45 are required. The straps are
# 0.216 um wide to take three columns: with one column of six cuts the SRAMs' drop on VDD rose from 2.2% to 4.0%.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 8 -max_columns 2
pdngen -dont_add_pins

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
