# Floorplan: die, macros, pins, taps, power grid and scan flops

source flow/libraries.tcl
read_verilog $::env(FLOW_DIR)/synth.v
link_design julgoldite_ilc
read_sdc constraints/func.sdc
set_thread_count 4

# The scan swap comes first, so that the core is sized for the cells that will be placed.
source flow/scan_swap.tcl

# cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# A 2:1 die whose height is a whole number of rows, so that its width is a whole number of sites too. The
# margin between die and core leaves room for the dense pin rows on the long edges. The outline is the one
# sized at RTL freeze for 56% starting utilization (590 rows, 318.6 by 159.3 um), which chip integration plans
# around, so a later RTL change keeps it and moves the utilization instead.
set row 0.27
set margin 4.32
set height [expr {590 * $row}]
set width [expr {2 * $height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "floorplan: die %.2f x %.2f um, core %.0f um2, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $width $height $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

source flow/macros.tcl
source flow/pins.tcl

# Taps, kept off the macro halos. The rows stop 2 um short of the SRAMs' long edges, which leaves the router
# room to reach the dense signal pins along one of them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 1

source flow/power.tcl

set_routing_layers -signal M2-M7 -clock M2-M7
write_db $::env(FLOW_DIR)/floorplan.odb
write_def $::env(FLOW_DIR)/floorplan.def
