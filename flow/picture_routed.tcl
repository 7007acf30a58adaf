# Picture of the routed layout for the README

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(FLOW_DIR)/final.def

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# The clock trees alone, over the cells and the SRAMs: the signal wires would cover the whole die at 640 pixels
# across.
foreach kind {Power Ground Signal Reset Analog Scan} {
  gui::set_display_controls "Nets/$kind" visible false
}
save_image -width 640 -area $area $::env(FLOW_DIR)/final.png
