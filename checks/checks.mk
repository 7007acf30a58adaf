# Own checks in four-state simulation: outputs known after reset, a shift through every scan chain, capture pulses

SCAN_NETLIST ?= $(FLOW)/global.v
SCAN_CHAINS ?= $(FLOW)/scan_chains.txt
FOUR_STATE_NETLIST ?=

.PHONY: four-state scan-flush occ-check-routed scan-flush-routed four-state-routed routed-checks

four-state:
	python3 checks/four_state_check.py --simulator '$(FOUR_STATE_SIMULATION)' \
	  $(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST))

scan-flush:
	python3 checks/scan_flush.py --simulator '$(FOUR_STATE_SIMULATION)' --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# routed netlist, with the chains as reordered after the clock tree
ROUTED_NETLIST ?= $(FLOW)/final.v
ROUTED_CHAINS ?= $(FLOW)/scan_chains_cts.txt
ROUTED_CHECKS_BUILD ?= build/checks/routed

occ-check-routed:
	python3 checks/occ_check.py --simulator '$(FOUR_STATE_SIMULATION)' --top --netlist $(ROUTED_NETLIST) \
	  --build $(ROUTED_CHECKS_BUILD)/occ

scan-flush-routed:
	python3 checks/scan_flush.py --simulator '$(FOUR_STATE_SIMULATION)' --netlist $(ROUTED_NETLIST) \
	  --chains $(ROUTED_CHAINS) --build $(ROUTED_CHECKS_BUILD)/scan_flush

four-state-routed:
	python3 checks/four_state_check.py --simulator '$(FOUR_STATE_SIMULATION)' --netlist $(ROUTED_NETLIST) \
	  --build $(ROUTED_CHECKS_BUILD)/four_state

# Each of the three runs whatever the others gave, so that one miss does not hide the rest.
routed-checks:
	@passed=0; failed=0; \
	for check in occ-check-routed scan-flush-routed four-state-routed; do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); result=FAIL; fi; \
	  echo "$$check: $$result in $$((SECONDS - start)) s"; \
	done; \
	echo "routed-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
