# Power grid: M1 and M2 rails, straps on M8 and M9, SRAMs joined from their M4 pins, bumps on M9, row-end straps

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

# Row ends. A rail is fed only by the stacks under the M9 straps of its net, so a row that stops at an SRAM halo
# or at the core edge carries the current of the cells past its last stack from one side. Where that last stack
# lies more than 4 um from the row end, a strap of the net is added near the end over the same rows, with the
# stacks of a regular strap copied under it. These straps carry no bump pin.
set row_end_reach [expr {round(4.0 * $dbu)}]
set row_end_gain [expr {round(2.0 * $dbu)}]
set strap_width [expr {round(1.6 * $dbu)}]
set strap_clearance [expr {round(1.0 * $dbu)}]
set end_inset [expr {round(0.35 * $dbu)}]

# rows with the same extent, in runs without a gap
set row_groups {}
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  set key [list [$box xMin] [$box xMax]]
  if {[dict exists $row_groups $key] && [lindex [dict get $row_groups $key] end 1] == [$box yMin]} {
    set runs [dict get $row_groups $key]
    lset runs end 1 [$box yMax]
    dict set row_groups $key $runs
  } else {
    dict lappend row_groups $key [list [$box yMin] [$box yMax]]
  }
}

# regular straps of each net, as x ranges
foreach name {VDD VSS} {
  set ranges {}
  foreach column [dict get $strap_columns $name] {
    lappend ranges [lrange $column 0 1]
  }
  dict set regular_straps $name [lsort -unique -index 0 -integer $ranges]
}

# A strap's copy source: the boxes of the stacks below it between two heights, that is every via from M2 up,
# and the metal pieces that the grid builder added between the vias. The rails' own M1 to M2 via rows run the
# length of the row and stay where they are.
proc stack_boxes {net left right bottom top} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] < $left || [$box xMax] > $right || $y < $bottom || $y >= $top} {
        continue
      }
      if {[$box isVia] && [$box getBlockVia] eq "NULL"} {
        error "power: a via of $net at [$box xMin] [$box yMin] is not a block via and cannot be copied"
      }
      if {[$box isVia] && [[[$box getBlockVia] getBottomLayer] getName] eq "M1"} {
        continue
      }
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        lappend found $box
      }
    }
  }
  return $found
}

set added 0
set taken {}
foreach range [concat [dict get $regular_straps VDD] [dict get $regular_straps VSS]] {
  lappend taken [list {*}$range [$core yMin] [$core yMax]]
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  dict for {extent runs} $row_groups {
    lassign $extent row_left row_right
    foreach run $runs {
      lassign $run bottom top

      # regular straps of this net over these rows
      set inside {}
      foreach range [dict get $regular_straps $name] {
        set center [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
        if {$center > $row_left + $end_inset && $center < $row_right - $end_inset} {
          lappend inside $center
        }
      }
      if {![llength $inside]} {
        continue
      }
      set reference [lindex $inside 0]

      foreach {end direction nearest} [list $row_left 1 [lindex $inside 0] $row_right -1 [lindex $inside end]] {
        if {abs($nearest - $end) <= $row_end_reach} {
          continue
        }

        # nearest place to the end that keeps clear of every strap
        set place ""
        for {set center [expr {$end + $direction * $end_inset}]} \
          {abs($center - $end) <= abs($nearest - $end) - $row_end_gain} {incr center [expr {$direction * $dbu / 10}]} {
          set free 1
          foreach range $taken {
            lassign $range left right low high
            if {$center + $strap_width / 2 + $strap_clearance > $left && $center - $strap_width / 2 - $strap_clearance < $right
                && $top > $low && $bottom < $high} {
              set free 0
              break
            }
          }
          if {$free} {
            set place $center
            break
          }
        }
        if {$place eq ""} {
          puts "power: no room for a $name strap at the row end $end ([expr {double($bottom) / $dbu}] um)"
          continue
        }

        set shift [expr {$place - $reference}]
        foreach box [stack_boxes $net [expr {$reference - $strap_width / 2}] [expr {$reference + $strap_width / 2}] $bottom $top] {
          if {[$box isVia]} {
            lassign [$box getViaXY] x y
            odb::dbSBox_create $swire [$box getBlockVia] [expr {$x + $shift}] $y [$box getWireShapeType]
          } else {
            odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
              [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
          }
        }
        odb::dbSBox_create $swire [$tech findLayer M9] [expr {$place - $strap_width / 2}] $bottom \
          [expr {$place + $strap_width / 2}] $top STRIPE
        lappend taken [list [expr {$place - $strap_width / 2}] [expr {$place + $strap_width / 2}] $bottom $top]
        incr added
      }
    }
  }
}
puts "power: $added straps added at row ends"

# Every supply shape must reach the grid.
check_power_grid -net VDD -error_file $::env(FLOW_DIR)/power_VDD.txt
check_power_grid -net VSS -error_file $::env(FLOW_DIR)/power_VSS.txt

# The grid alone must give the router's checker nothing to report, before a cell is placed.
drt::check_drc -output_file $::env(FLOW_DIR)/power_check.rpt
set report [open $::env(FLOW_DIR)/power_check.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers} {
  error "power: the grid has $markers markers of the router's checker, see power_check.rpt"
}
