# Design repair, detailed placement and the placement timing

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/global.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_thread_count 4
set_routing_layers -signal M2-M7 -clock M2-M7

# Every input that switches enters through a buffer of its own, which setup repair must not take away. The
# buffer is kept at a size that costs the tight port paths (valid into clock gate enables) little. The clock
# ports have their trees, a port that drives a single buffer already keeps that one, and an address bit that
# nothing reads needs none.
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set buffered 0
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in $clock_ports} {
    continue
  }
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net [get_nets -of_objects $port] -buffer_name port_buffer \
      -net_name port_buffer
    incr buffered
  }
  [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
}
puts "input port buffers: $buffered added, [llength [get_ports -filter "direction == input"]] inputs"

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# scan_en is held by case analysis in every mode, so timing sees no slew on its tree, and the sizing of later
# stages shrank its buffers until clock gates saw 0.48 ns at their SE pins. Its tree to every scan flop and
# clock gate is repaired with the case lifted, and then kept as it is.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set pending [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    incr kept
    lappend pending [[$inst findITerm Y] getNet]
  }
}
puts "scan enable tree: $kept buffers and inverters kept"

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
