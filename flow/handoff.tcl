# Hand-off views of the routed block: timing model, abstract and parasitics at one corner, or one mode's
# constraints

set corners [list $::env(CORNER)]
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/final.odb
set out $::env(HANDOFF_DIR)
set ::clock_tree_built 1

if {$::env(KIND) eq "constraints"} {
  set mode $::env(MODE)
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -map_hpins $out/julgoldite_ilc_$mode.sdc
} else {
  # The timing model is written without the ports' driving cell, which the parent's own driver replaces. Left
  # in, the slow library's buffer would count in every arc at both corners.
  rename set_driving_cell set_driving_cell_of_ports
  proc set_driving_cell {args} {}
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/julgoldite_ilc_$::env(CORNER).spef
  read_spef $out/julgoldite_ilc_$::env(CORNER).spef

  write_timing_model -library_name julgoldite_ilc_$::env(CORNER) $out/julgoldite_ilc_$::env(CORNER).lib
  if {$::env(CORNER) eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/julgoldite_ilc.lef
  }
}
