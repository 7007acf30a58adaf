# Functional setup on the routed wires, mended as an ECO on the routed database

# Detailed routing can lengthen a net beyond what the repair behind the router mends. On 82bb1fe an SRAM's read
# data net came out at 67 fF with twelve loads, and the R output registers behind it missed by 50 ps. Here the
# functional constraints are loaded alone on the extracted wires, and failing paths are repaired at the slow
# corner with a small margin.
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/routed.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M5-M7
source flow/eco_reroute.tcl

proc extracted_setup {name} {
  global platform
  set parasitics $::env(FLOW_DIR)/eco_setup_$name.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $parasitics
  read_spef $parasitics
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -group_path_count 20 -format end > $::env(FLOW_DIR)/reports/eco/setup_$name.rpt
  report_checks -path_delay max -group_path_count 3 > $::env(FLOW_DIR)/reports/eco/setup_${name}_paths.rpt
  set slack [worst_slack -max]
  puts [format "functional setup on extracted wires, %s: %.1f ps" $name $slack]
  return $slack
}

file mkdir $::env(FLOW_DIR)/reports/eco
if {[extracted_setup routed] >= 0} {
  puts "eco: setup is met, nothing to mend"
} else {
  # Where a failing path passes a net of four or more other loads, those loads move behind a buffer of their
  # own, so that the path's driver sees its own load and little wire. A net that this step made is not split
  # again, and the repair takes what is left.
  reroute_changes {
    set split {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [$pin is_top_level_port]} {
          continue
        }
        set net [get_nets -of_objects $pin]
        set others [get_pins -of_objects $net -filter "direction == input"]
        set others [lsearch -all -inline -not -exact $others $pin]
        if {[llength $others] >= 4 && [get_full_name $net] ni $split && ![string match eco_side* [get_full_name $net]]} {
          lappend split [get_full_name $net]
          puts "eco: [llength $others] side loads of [get_full_name $net] behind a buffer"
          insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $others -buffer_name eco_side -net_name eco_side
        }
      }
    }
    repair_timing -setup -setup_margin 5
  }
  extracted_setup mended
}

write_db $::env(FLOW_DIR)/setup_eco.odb
