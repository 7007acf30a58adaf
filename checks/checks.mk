# Own checks in four-state simulation: a shift through every scan chain

SCAN_NETLIST ?= $(FLOW)/global.v
SCAN_CHAINS ?= $(FLOW)/scan_chains.txt

.PHONY: scan-flush

scan-flush:
	python3 checks/scan_flush.py --simulator '$(FOUR_STATE_SIMULATION)' --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)
