# Pictures of the placed layout and of its global-route congestion

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(FLOW_DIR)/placed.def

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1200 -area $area $::env(FLOW_DIR)/placed.png

# At 960 pixels across the cells are too small to draw, so the small pictures show heat maps.
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -width 960 -area $area $::env(FLOW_DIR)/density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# The clock nets are still ideal, with thousands of sinks each, and are left out of the route. A few passes
# of rip-up are enough for a map, and the router's own reading is in the placement log.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 3 -verbose
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 960 -area $area $::env(FLOW_DIR)/congestion.png
