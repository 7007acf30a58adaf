# Reorder SRAMs: one pair above each channel's pins, in a row across the middle of the core

# The macro's pins lie on its x = 0 edge, read data at the low end and the write side and both clocks at the
# high end. Placed S, the west macro of a pair turns its pins east with read data at the north end, and placed
# FS, the east macro turns them west, so both face the bank logic in the gap between them.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_middle [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set bank_gap 18.0
set gap_density 0.6
foreach inst [$block getInsts] {
  if {![regexp {^u_bank(\d)\.u_sram_(low|high)\.u_macro$} [$inst getName] -> bank half]} {
    continue
  }
  set master [$inst getMaster]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set center [expr {$core_left + ($bank + 0.5) * ($core_right - $core_left) / 4}]
  set bottom [expr {$core_middle - $macro_height / 2}]
  if {$half eq "low"} {
    place_macro -macro_name [$inst getName] -orientation S \
      -location [list [expr {$center - $bank_gap / 2 - $macro_width}] $bottom]
  } else {
    place_macro -macro_name [$inst getName] -orientation FS \
      -location [list [expr {$center + $bank_gap / 2}] $bottom]

    # The gap stays partly free for the hold buffers that the SRAM inputs will need after the clock tree.
    create_blockage -max_density [expr {round(100 * $gap_density)}] -region [list \
      [expr {$center - $bank_gap / 2}] $bottom [expr {$center + $bank_gap / 2}] [expr {$bottom + $macro_height}]]
  }
}
