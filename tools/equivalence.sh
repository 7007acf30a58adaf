#!/bin/bash
# Proves a netlist of the flow equal to the RTL with eqcheck.
# Words: the netlist, then the RTL files. FLOW_DIR holds the synthesis stages and gets the work folder.
set -euo pipefail
netlist=$(realpath "$1")
shift
sources=$(realpath "$@")

# eqcheck refuses paths through links and inputs in its own folder, so it works in the real folder with the
# inputs one level below.
work=$(realpath "$FLOW_DIR")/equivalence
rm -rf "$work"
mkdir -p "$work/in"
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=$(ls $libs/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*.lib* $libs/fakeregfile_128x64.lib)

# Reference without the scan outputs, which the RTL ties low and the chains drive.
gatesyn ref --top julgoldite_ilc $(printf -- '--lib %s ' $liberty) --remove-port scan_out \
  -o "$work/in/reference.v" $sources
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"output\s*\[15:0\]\s*scan_out\s*;", "wire [15:0] scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: julgoldite_ilc
verilog_design2_top: julgoldite_ilc
liberty_files: [$(quoted $liberty)]
mode: replace
golden_x: free
coarse_cells: true
clock: [fclk, mclk, rclk, tclk]
constants: {scan_en: 0}
control_rule: off
ignored_cells: [TAPCELL_ASAP7_75t_L]
hints: ['$(realpath "$FLOW_DIR")/synth_stages']
threads: 4
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
YAML
cd "$work"
eqcheck --config job.yaml
