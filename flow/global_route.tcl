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
