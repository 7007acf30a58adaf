# Hold in scan shift, repaired with the shift constraints alone

# Shift joins none of the repair sessions (flow/modes.tcl says why), yet in shift every scan flop and the ring
# domain run on tclk. The scan inputs then meet the first flop of each chain, and the station handshake meets
# its synchronizers between the ring and fabric trees, as paths of one clock with a hold check. Loaded alone at
# both corners, the shift constraints let hold repair see them.
set corners {ss ff}
source flow/libraries.tcl
read_db $::env(FLOW_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count 8
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set reports $::env(FLOW_DIR)/reports/shift_hold
file mkdir $reports
report_checks -path_delay min -group_path_count 40 -format end > $reports/hold_before.rpt
report_checks -path_delay min -group_path_count 3 > $reports/hold_before_paths.rpt
report_worst_slack -min

# Delay cells serve here as at the input ports in the tree stage.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 40 -format end > $reports/hold_after.rpt
report_checks -path_delay min -group_path_count 3 > $reports/hold_after_paths.rpt
report_checks -path_delay max -group_path_count 3 > $reports/setup_after_paths.rpt
report_worst_slack -min
report_worst_slack -max

write_db $::env(FLOW_DIR)/shift_hold.odb
