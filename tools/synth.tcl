# Synthesis of julgoldite_ilc with gatesyn
# Words: the output folder, the constraints file, then the RTL files in order.

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

# slow corner: LVT cells, the RVT cells that the RTL and the port constraints name, then the reorder SRAM
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF AO OA SIMPLE SEQ} {
  read_liberty [glob $libs/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
read_liberty [glob $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty [glob $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]
foreach group {AO SIMPLE} {
  read_liberty [glob $libs/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]
}
read_liberty $libs/fakeregfile_128x64.lib

# RVT cells only where the RTL names them. DFFHQx4 has no scan twin, scan flops come with the scan swap after
# the floorplan, and clock gates only where the RTL places them.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG*}

read_rtl -top julgoldite_ilc {*}$sources

# The port write buffers and tracker tables are register arrays of a few thousand bits each.
set_memory_limit 65536

# Registers keep their RTL names and polarity, so the netlist proves register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# The OCC gates are open in every functional cycle, and synthesis would take them out without this.
set_dont_touch [get_cells {u_fclk_occ.u_gate.u_cell u_mclk_occ.u_gate.u_cell}]

set_thread_count 4
synthesize -stages $out/synth_stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
