# Detailed routing, fillers and the routed database

set corners {ss ff}
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/global_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count 8

# A route that has not closed in three and a half hours stops with its markers left, to be judged.
detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -verbose 1 -droute_time_limit 12600

# Every gap in the rows takes a filler, so that the wells and rails run through. Each flavour has its own
# fillers, since a filler takes the implant of its neighbours.
set fillers {}
foreach flavour {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement
set markers [detailed_route -check_only -output_drc $::env(FLOW_DIR)/route_check.rpt]
puts "router markers after fill: $markers"

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v
