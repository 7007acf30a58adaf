# Tool command lines for the Makefile

# synthesis: the script takes the output folder, the constraints and the RTL files
SYNTHESIS = gatesyn tools/synth.tcl

# placement and routing: runs a flow script and exits
LAYOUT = laypnr -exit

# layout pictures from a DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash

# GDS of a routed DEF, merged with the kit's cell layouts
GDS_MERGE = klayout -zz -r flow/gds_merge.py

# equivalence of the last netlist with the RTL: reference, netlist copy and job file
EQUIVALENCE = bash tools/equivalence.sh

# sign-off checks
SIGNOFF = signoff run

# four-state simulation for the own checks: they fill in the file list, the top module and plusargs
FOUR_STATE_SIMULATION = poppy sim --threads 4 -nospecify -f {files} --top {top} {plusargs}
