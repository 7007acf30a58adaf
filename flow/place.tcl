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

# Every output leaves through a buffer or an inverter. Where logic drives one, a buffer at the pin takes the
# port, and the logic keeps the net with its other loads.
set output_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set core [$block getCoreArea]
set buffered 0
foreach port [get_ports -filter "direction == output"] {
  set term [$block findBTerm [get_full_name $port]]
  set net [$term getNet]
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
    continue
  }
  set inner [odb::dbNet_create $block port_logic_$buffered]
  foreach pin [$net getITerms] {
    $pin disconnect
    $pin connect $inner
  }
  set buffer [odb::dbInst_create $block $output_buffer port_output_buffer_$buffered]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set pin_box [$term getBBox]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [$output_buffer getWidth])}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [$output_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
}
global_connect
puts "output port buffers: $buffered added"

# slew, capacitance and fanout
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
