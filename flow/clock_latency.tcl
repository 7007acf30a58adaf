# Clock arrival at every sink of the built trees, for one mode at one corner

set corners [list $::env(CORNER)]
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/$::env(STAGE).odb
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
file mkdir $::env(FLOW_DIR)/clock

# The routed design is timed on extracted wires, earlier stages on the placement estimate.
if {$::env(STAGE) eq "final"} {
  set parasitics $::env(FLOW_DIR)/clock/final_${mode}_$::env(CORNER).spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $parasitics
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# Sinks are the registers of each clock and the SRAM clock pins, with the OCC's own control registers, which
# sit ahead of its gate, marked apart. Each line holds the early and the late arrival of the rising edge,
# derates included. The clock's own port comes first, since the delay of the
# driver outside the block is no part of the tree.
set block [ord::get_db_block]
set macro_pins {}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {rclk wclk} {
      lappend macro_pins [get_pins "[$inst getName]/$name"]
      lappend macro_names "[$inst getName]/$name"
    }
  }
}

set table [open $::env(FLOW_DIR)/clock/latency_${mode}_$::env(CORNER).tsv w]
puts $table "clock\tsink\tkind\tearly_ps\tlate_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  puts $table [format "%s\t%s\tport\t%.2f\t%.2f" $name [get_full_name $port] \
    [get_property $port arrival_min_rise] [get_property $port arrival_max_rise]]
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    if {[get_full_name $pin] in $macro_names || $name ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set kind [expr {[string match u_?clk_occ.* [get_full_name $pin]] ? "occ" : "register"}]
    puts $table [format "%s\t%s\t%s\t%.2f\t%.2f" $name [get_full_name $pin] $kind \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  foreach pin $macro_pins {
    if {$name in [lmap found [get_property $pin clocks] {get_name $found}]} {
      puts $table [format "%s\t%s\tmacro\t%.2f\t%.2f" $name [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}
close $table
