# Scan shift simulation of the gate-level netlist, included by the top Makefile

PYTHON ?= python3
SCAN_DB ?= build/flow/base/results/asap7/qrt/base/6_final.odb
SCAN_WORK ?= build/scanshift
SCAN_THREADS ?= 3
SCAN_BUILD_TIMEOUT ?= 3600
SCAN_RUN_TIMEOUT ?= 600

SCAN_SHIFT = $(PYTHON) scripts/scan_shift/scan_shift.py --db $(SCAN_DB) --work $(SCAN_WORK) \
	--threads $(SCAN_THREADS) --build-timeout $(SCAN_BUILD_TIMEOUT) --run-timeout $(SCAN_RUN_TIMEOUT)

.PHONY: scan-shift scan-shift-netlist

scan-shift:
	$(SCAN_SHIFT)

# Writes the netlist again even when the database has not changed
scan-shift-netlist:
	$(SCAN_SHIFT) --netlist-only
