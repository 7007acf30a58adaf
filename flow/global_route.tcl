# Global routing and the timing repair on its wires

set corners {ss ff}
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/shift_hold.odb
set ::clock_tree_built 1
source flow/modes.tcl
source $platform/setRC.tcl
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M5-M7

# The route must close without overflow, or detailed routing would not.
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
set reports $::env(FLOW_DIR)/reports/global_route_built
source flow/report_timing.tcl

# Repair on the routed estimates; the routes follow each change.
global_route -start_incremental

# The functional mode holds scan_en by case analysis, so repair there sees no slew on its tree, and the
# placement estimate put its long nets at a third of their routed slew (0.15 against 0.53 ns at one scan flop).
# The tree to every scan flop and clock gate is repaired here with the case lifted and a margin for extraction,
# and then kept from the resizing that follows. Capture times the tree against its bound on the fall of scan_en.
proc scan_enable_cells {} {
  set cells {}
  set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend cells $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $cells
}
foreach cell [scan_enable_cells] {
  $cell setDoNotTouch 0
}
set_mode func
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
set cells [scan_enable_cells]
foreach cell $cells {
  $cell setDoNotTouch 1
}
puts "scan enable tree: [llength $cells] buffers and inverters kept"
repair_timing -setup
repair_timing -hold -hold_margin 10
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
set reports $::env(FLOW_DIR)/reports/global_route
source flow/report_timing.tcl

write_db $::env(FLOW_DIR)/global_route.odb
