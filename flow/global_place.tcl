# Global placement and scan stitching

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/floorplan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_thread_count 4
set_routing_layers -signal M2-M7 -clock M2-M7

# timing-driven, with ideal clocks
global_placement -timing_driven -routability_driven -density 0.65

# The chains follow the placement, and the placement then takes in their wires.
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -routability_driven -density 0.65

# The blockages between the SRAMs only steer global placement. They go now, so that the hold buffers of the
# SRAM inputs can take the room they kept.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Each OCC stands ahead of every sink of its clock, so it moves next to its clock pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach clock {fclk mclk} {
  set pin_box [[$block findBTerm $clock] getBBox]
  foreach inst [$block getInsts] {
    if {[string match u_${clock}_occ.* [$inst getName]]} {
      $inst setLocation [$core xMin] [$pin_box yCenter]
    }
  }
}

# legal placement, so that the checks see cells in rows
detailed_placement
check_placement

write_db $::env(FLOW_DIR)/global.odb
write_def $::env(FLOW_DIR)/global.def
write_verilog $::env(FLOW_DIR)/global.v
