# Detailed routing, fillers and the routed database

set corners {ss ff}
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/global_route.odb
set ::clock_tree_built 1
source flow/modes.tcl
source $platform/setRC.tcl
set_thread_count 8

source flow/sram_pin_strips.tcl

set route_options [expr {[info exists ::env(DETAIL_ROUTE_OPTIONS)] ? $::env(DETAIL_ROUTE_OPTIONS) : {}}]
detailed_route -output_drc $::env(FLOW_DIR)/route_drc.rpt -verbose 1 {*}$route_options

foreach strip $strips {
  odb::dbObstruction_destroy $strip
}

# Timing on the extracted wires, with the routes mended after each round of repair. The router's own repair
# comes from a hook, and without one the design keeps the repair made on the global routes.
if {[info exists ::env(ROUTED_REPAIR_HOOK)] && $::env(ROUTED_REPAIR_HOOK) ne ""} {
  source $::env(ROUTED_REPAIR_HOOK)
} else {
  puts "routed repair: no hook given, the repair of the global route stands"
}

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
drt::check_drc -output_file $::env(FLOW_DIR)/route_check.rpt
set report [open $::env(FLOW_DIR)/route_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "router markers after fill: $markers"

write_db $::env(FLOW_DIR)/routed.odb
