# Julgoldite-ILC build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

FLOW ?= build/flow
export FLOW_DIR := $(FLOW)
RTL ?= rtl/ilc_pkg.sv $(filter-out rtl/ilc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := $(sort $(wildcard constraints/*.sdc))
MODES := func shift capture

.PHONY: synth floorplan global place cts shift-hold clock-report global-route route gds picture-routed handoff signoff ci-flow \
  picture-floorplan pin-table equivalence clone-equivalence floorplan-check model test FORCE

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
global: $(FLOW)/global.odb
place: $(FLOW)/placed.odb $(FLOW)/placed.png
cts: $(FLOW)/cts.odb
shift-hold: $(FLOW)/shift_hold.odb
clock-report: $(FLOW)/clock/report.txt
global-route: $(FLOW)/global_route.odb
route: $(FLOW)/final.def
gds: $(FLOW)/final.gds
picture-routed: $(FLOW)/final.png
picture-floorplan: $(FLOW)/floorplan_units.png

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# what CI runs
test:
	bash checks/test_all.sh

# A stage runs again only when the content of its inputs changes: its stamp holds their hashes and is
# rewritten only when these differ.
$(FLOW)/%.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(FLOW)/synth.stamp: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk
$(FLOW)/synth.v: $(FLOW)/synth.stamp
	$(SYNTHESIS) $(FLOW) constraints/func.sdc $(RTL) 2>&1 | tee $(FLOW)/synth.log

# floorplan, pins, macros, taps, power grid and scan flops
$(FLOW)/floorplan.stamp: $(FLOW)/synth.v $(SDC) flow/libraries.tcl flow/floorplan.tcl flow/pins.tcl \
  flow/macros.tcl flow/power.tcl flow/scan_swap.tcl tools/tools.mk
$(FLOW)/floorplan.odb: $(FLOW)/floorplan.stamp
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(FLOW)/floorplan.log

# global placement and scan stitching
$(FLOW)/global.stamp: $(FLOW)/floorplan.odb $(SDC) flow/libraries.tcl flow/global_place.tcl \
  flow/scan_stitch.tcl tools/tools.mk
$(FLOW)/global.odb: $(FLOW)/global.stamp
	$(LAYOUT) flow/global_place.tcl 2>&1 | tee $(FLOW)/global.log

# design repair, detailed placement, timing and congestion
$(FLOW)/placed.stamp: $(FLOW)/global.odb $(SDC) flow/libraries.tcl flow/place.tcl flow/report_timing.tcl \
  tools/tools.mk
$(FLOW)/placed.odb: $(FLOW)/placed.stamp
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(FLOW)/place.log

# clock trees, timing repair behind them and detailed placement
$(FLOW)/cts.stamp: $(FLOW)/placed.odb $(SDC) flow/libraries.tcl flow/cts.tcl flow/clock_gate_clones.tcl \
  flow/scan_reorder.tcl flow/modes.tcl flow/report_timing.tcl tools/tools.mk
$(FLOW)/cts.odb: $(FLOW)/cts.stamp
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(FLOW)/cts.log

# clock arrival at every sink, in the functional and capture modes at both corners, held to the limits
CLOCK_STAGE ?= cts
CLOCK_TABLES := $(foreach mode,func capture,$(foreach corner,ss ff,$(FLOW)/clock/latency_$(mode)_$(corner).tsv))
$(FLOW)/clock.stamp: $(FLOW)/$(CLOCK_STAGE).odb $(SDC) flow/libraries.tcl flow/clock_latency.tcl tools/tools.mk
$(FLOW)/clock/latency_%.tsv: $(FLOW)/clock.stamp
	@mkdir -p $(@D)
	STAGE=$(CLOCK_STAGE) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(LAYOUT) flow/clock_latency.tcl > $(FLOW)/clock/latency_$*.log 2>&1
$(FLOW)/clock/report.txt: $(CLOCK_TABLES) checks/clock_tree_report.py
	python3 checks/clock_tree_report.py $(FLOW)/clock | tee $@

# hold in scan shift, with the shift constraints alone
$(FLOW)/shift_hold.stamp: $(FLOW)/cts.odb $(SDC) flow/libraries.tcl flow/shift_hold.tcl tools/tools.mk
$(FLOW)/shift_hold.odb: $(FLOW)/shift_hold.stamp
	$(LAYOUT) flow/shift_hold.tcl 2>&1 | tee $(FLOW)/shift_hold.log

# global routing, which must close without overflow, and repair on its wires
$(FLOW)/global_route.stamp: $(FLOW)/shift_hold.odb $(SDC) flow/libraries.tcl flow/global_route.tcl flow/modes.tcl \
  flow/report_timing.tcl tools/tools.mk
$(FLOW)/global_route.odb: $(FLOW)/global_route.stamp
	$(LAYOUT) flow/global_route.tcl 2>&1 | tee $(FLOW)/global_route.log

# detailed routing and fillers
$(FLOW)/route.stamp: $(FLOW)/global_route.odb $(SDC) flow/libraries.tcl flow/detail_route.tcl flow/modes.tcl \
  flow/sram_pin_strips.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl)
$(FLOW)/routed.odb: $(FLOW)/route.stamp
	$(LAYOUT) flow/detail_route.tcl 2>&1 | tee $(FLOW)/detail_route.log

# functional setup, then hold in scan shift, on the routed wires, mended as an ECO where short
$(FLOW)/eco.stamp: $(FLOW)/routed.odb $(SDC) flow/libraries.tcl flow/eco_setup.tcl flow/eco.tcl flow/eco_reroute.tcl \
  flow/extract.tcl flow/sram_pin_strips.tcl tools/tools.mk
$(FLOW)/final.def: $(FLOW)/eco.stamp
	$(LAYOUT) flow/eco_setup.tcl 2>&1 | tee $(FLOW)/eco_setup.log
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(FLOW)/eco.log

# GDS: the routed DEF merged with the kit's cell layouts
$(FLOW)/gds.stamp: $(FLOW)/final.def flow/gds_merge.py tools/tools.mk
$(FLOW)/final.gds: $(FLOW)/gds.stamp
	$(GDS_MERGE) -rd def_file=$(FLOW)/final.def -rd gds_file=$@ 2>&1 | tee $(FLOW)/gds.log

# Hand-off views of the routed layout in $(FLOW): database, GDS, netlist and its scan chains, abstract, Liberty and
# parasitics at SS and FF (one session each), SDC per mode, OCC results and a manifest, then the check of the views
# against the layout.
HANDOFF ?= build/handoff
HANDOFF_LAYOUT := $(addprefix $(FLOW)/,final.odb final.def final.v final.gds scan_chains_cts.txt)
HANDOFF_VIEWS := julgoldite_ilc.odb julgoldite_ilc.gds julgoldite_ilc.v julgoldite_ilc_scan_chains.tsv \
  julgoldite_ilc.lef julgoldite_ilc_ss.lib julgoldite_ilc_ff.lib julgoldite_ilc_ss.spef julgoldite_ilc_ff.spef \
  $(foreach mode,$(MODES),julgoldite_ilc_$(mode).sdc) occ_results.rst occ_results.tsv
handoff: $(FLOW)/final.gds
	@for name in $(HANDOFF_LAYOUT); do \
	  [ -f $$name ] || { echo "missing $$name, which make gds builds"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/work
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS) manifest.txt)
	for corner in ss ff; do \
	  KIND=views CORNER=$$corner HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/handoff.tcl \
	    > $(HANDOFF)/work/views_$$corner.log 2>&1 || exit 1; \
	done
	for mode in $(MODES); do \
	  KIND=constraints MODE=$$mode CORNER=ss HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/handoff.tcl \
	    > $(HANDOFF)/work/constraints_$$mode.log 2>&1 || exit 1; \
	done
	cp $(FLOW)/final.odb $(HANDOFF)/julgoldite_ilc.odb
	cp $(FLOW)/final.gds $(HANDOFF)/julgoldite_ilc.gds
	cp $(FLOW)/final.v $(HANDOFF)/julgoldite_ilc.v
	status=0; \
	python3 checks/occ_check.py --simulator '$(FOUR_STATE_SIMULATION)' --top --netlist $(HANDOFF)/julgoldite_ilc.v \
	  --build $(HANDOFF)/work/occ --table $(HANDOFF)/occ_results || status=1; \
	( echo "# Julgoldite-ILC hand-off views"; \
	  echo "# commit $$(git rev-parse HEAD)$$([ -n "$$(git status --porcelain --untracked-files=no)" ] && echo -dirty)"; \
	  echo "# run $(FLOW), final.def of $$(date -r $(FLOW)/final.def '+%Y-%m-%d %H:%M:%S')"; \
	  cd $(HANDOFF) && sha256sum $(HANDOFF_VIEWS) ) > $(HANDOFF)/manifest.txt || status=1; \
	python3 checks/handoff_check.py $(HANDOFF) --flow $(FLOW) --layout '$(LAYOUT)' || status=1; \
	exit $$status

# Sign-off from a clean checkout: every stage to GDS, the sign-off run, then the project's own checks on the
# routed design. Each runs even when one before it fails.
signoff: $(FLOW)/final.gds
	status=0; \
	$(SIGNOFF) signoff/julgoldite_ilc.toml -D layout=$(FLOW) || status=1; \
	$(MAKE) clock-report CLOCK_STAGE=final || status=1; \
	python3 checks/slvt_share.py $(FLOW)/final.def || status=1; \
	$(MAKE) routed-checks || status=1; \
	exit $$status

# pictures of the placed layout and its congestion
$(FLOW)/picture.stamp: $(FLOW)/placed.odb flow/picture.tcl tools/tools.mk
$(FLOW)/placed.png: $(FLOW)/picture.stamp
	$(PICTURE) flow/picture.tcl 2>&1 | tee $(FLOW)/picture.log

# picture of the routed layout: its clock trees over the SRAMs
$(FLOW)/picture_routed.stamp: $(FLOW)/final.def flow/picture_routed.tcl tools/tools.mk
$(FLOW)/final.png: $(FLOW)/picture_routed.stamp
	$(PICTURE) flow/picture_routed.tcl 2>&1 | tee $(FLOW)/picture_routed.log

# picture of the floorplan as built: the cells by unit, the SRAMs, the pin groups and the M8 and M9 straps
KLAYOUT ?= klayout
$(FLOW)/picture_floorplan.stamp: $(FLOW)/final.def flow/picture_floorplan.py
$(FLOW)/floorplan_units.png: $(FLOW)/picture_floorplan.stamp
	$(KLAYOUT) -zz -r flow/picture_floorplan.py -rd def_file=$(FLOW)/final.def -rd png_file=$@ 2>&1 \
	  | tee $(FLOW)/picture_floorplan.log

# pin table of the integration notes, from the routed DEF
pin-table: $(FLOW)/final.def flow/pin_table.py
	python3 flow/pin_table.py $(FLOW)/final.def --source "the routed final.def of commit $$(git rev-parse --short HEAD)" \
	  > doc/pins.rst.new
	mv doc/pins.rst.new doc/pins.rst

# the checks that CI runs on the globally placed design: what every mode leaves untimed is listed and fails
$(FLOW)/modes.stamp: $(FLOW)/global.odb $(SDC) flow/libraries.tcl flow/check_modes.tcl tools/tools.mk
$(FLOW)/open.txt: $(FLOW)/modes.stamp
	for mode in $(MODES); do MODE=$$mode $(LAYOUT) flow/check_modes.tcl 2>&1 | tee $(FLOW)/modes_$$mode.log || exit 1; done
	sort -u $(FLOW)/open_func.txt | comm -12 - <(sort -u $(FLOW)/open_shift.txt) \
	  | comm -12 - <(sort -u $(FLOW)/open_capture.txt) > $@.new
	mv $@.new $@
	@if [ -s $@ ]; then echo "untimed in every mode:"; head -20 $@; exit 1; fi

# CI runs the flow through global placement; the early sign-off then reads $(FLOW)/global.def.
ci-flow: $(FLOW)/open.txt floorplan-check

floorplan-check: $(FLOW)/global.odb
	python3 checks/floorplan_check.py $(FLOW)/global.def --floorplan $(FLOW)/floorplan.def --chains $(FLOW)/scan_chains.txt

equivalence: $(FLOW)/global.odb
	$(EQUIVALENCE) $(FLOW)/global.v $(RTL)

# The clock gate clones of the tree stage, made on the globally placed netlist. They are proved against that
# netlist register by register, which make equivalence proves against the RTL, and then against the RTL directly.
clone-equivalence: $(FLOW)/global.odb flow/clone_netlist.tcl flow/clock_gate_clones.tcl
	$(LAYOUT) flow/clone_netlist.tcl 2>&1 | tee $(FLOW)/clone_netlist.log
	status=0; \
	$(CLONE_EQUIVALENCE) $(FLOW)/global.v $(FLOW)/clones.v || status=1; \
	$(EQUIVALENCE) $(FLOW)/clones.v $(RTL) || status=1; \
	exit $$status

include checks/checks.mk
