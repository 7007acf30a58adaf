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

# equivalence of the netlist with cloned clock gates with the netlist before cloning
CLONE_EQUIVALENCE = bash tools/clone_equivalence.sh

# sign-off checks, on eight cores (a whole run took about five hours on four)
SIGNOFF = signoff run -j 8

# four-state simulation for the own checks: they fill in the file list, the top module and plusargs
FOUR_STATE_SIMULATION = poppy sim --threads 4 -nospecify -f {files} --top {top} {plusargs}

# Router options and commands that OpenROAD lacks. The layout scripts run without them: they leave out the
# option, or print that the hook's step is skipped.
# The tree builder's skew is bounded, its own and a reserve for routing together, so that it does not trade skew
# for slack. A bound of 50 ps makes it add levels to the fclk tree and pushes the insertion delay past 350 ps,
# and 70 ps keeps the skew under the specification's 80 ps.
export CLOCK_TREE_OPTIONS := -max_skew 70
# A detailed route that has not closed in three and a half hours stops with its markers left, to be judged.
export DETAIL_ROUTE_OPTIONS := -droute_time_limit 12600
export ROUTED_REPAIR_HOOK := tools/hooks/routed_repair.tcl

# Wires of the routed layout for the hold ECO, extracted by OpenROAD from a DEF as the sign-off extracts them.
# The router's own extraction differed from it by up to 11 ps on shift hold at FF.
export EXTRACTION := openroad -no_splash -no_init -threads 8 -exit flow/extract.tcl
