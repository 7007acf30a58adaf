# Design repair, detailed placement and the placement timing

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/global.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_thread_count 4
set_routing_layers -signal M2-M7 -clock M2-M7

# slew, capacitance and fanout; this also builds the buffer tree of scan_en
estimate_parasitics -placement
repair_design

# setup repair with ideal clocks, then a legal placement
repair_timing -setup
detailed_placement
check_placement

# global route, for the congestion reading
global_route -allow_congestion -verbose
estimate_parasitics -placement
source flow/report_timing.tcl

write_db $::env(FLOW_DIR)/placed.odb
write_def $::env(FLOW_DIR)/placed.def
write_verilog $::env(FLOW_DIR)/placed.v
