#!/bin/bash
# Proves the netlist with cloned clock gates equal to the netlist they were cloned in, with eqcheck.
# Words: the netlist before cloning, then the netlist with the clones. FLOW_DIR gets the work folder.
set -euo pipefail
golden=$(realpath "$1")
candidate=$(realpath "$2")

# eqcheck refuses paths through links and inputs in its own folder, so it works in the real folder with the
# inputs one level below.
work=$(realpath "$FLOW_DIR")/clone_equivalence
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=$(ls $libs/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*.lib* $libs/fakeregfile_128x64.lib)

# Register by register: cloning moves no register and renames none. A clone takes its original's clock, enable
# and test enable, so the two power up alike, which cloned_gates: allow assumes and nothing else. The control rule
# reads a clone's latch as a new source of clock pulses, so it is off, as in the proof against the RTL.
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
cat > "$work/job.yaml" <<YAML
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: julgoldite_ilc
verilog_design2_top: julgoldite_ilc
liberty_files: [$(quoted $liberty)]
registers: paired
cloned_gates: allow
clock: [fclk, mclk, rclk, tclk]
control_rule: off
ignored_cells: [TAPCELL_ASAP7_75t_L]
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
YAML
cd "$work"
eqcheck --config job.yaml
