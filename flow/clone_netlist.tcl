# Netlist of global placement with its clock gates cloned as in the tree stage, for the equivalence proof

source flow/libraries.tcl
read_db $::env(FLOW_DIR)/global.odb
set block [ord::get_db_block]
source flow/clock_gate_clones.tcl
write_verilog $::env(FLOW_DIR)/clones.v
