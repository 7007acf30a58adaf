# V4 keep-out over the SRAM pin columns while the router works

# The SRAM's signal pins sit at its edge on M4, and its own M4 supply straps begin 24 nm inside them. A via
# dropped onto a pin from above takes M4 enclosure that reaches the straps, so no V4 cut may stand over the
# pin column, and the router enters each pin sideways on M4. The strips serve the router alone.
set block [ord::get_db_block]
set cut [[[ord::get_db] getTech] findLayer V4]
set strip [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_box [[$inst findITerm rdata_out\[0\]] getBBox]
  if {[$pin_box xMin] == [$box xMin]} {
    set left [$box xMin]
    set right [expr {[$box xMin] + $strip}]
  } else {
    set left [expr {[$box xMax] - $strip}]
    set right [$box xMax]
  }
  lappend strips [odb::dbObstruction_create $block $cut $left [$box yMin] $right [$box yMax]]
}
