# Revision B0: timing ECO on the routed A0 database, in a flow folder of its own

B0_WORK := build/flow/b0
B0_STAMPS := $(B0_WORK)/stamps
B0_RESULTS := $(B0_WORK)/results/asap7/qrt/base
B0_LOGS := $(B0_WORK)/logs/asap7/qrt/base
B0_START_ODB := $(FLOW_RESULTS)/6_final.odb
B0_START_SPEF := $(FLOW_RESULTS)/6_final.spef

# Margins over the B0 constraints (ps, slew in % of its limit). The A0
# forecast counts endpoints under 10 ps of A0 hold slack, which is 5 ps under
# B0's uncertainty, so a 5 ps hold margin repairs the endpoints that it lists.
# Setup is held to 10 ps over the estimate, not the A0 ECO's 30 ps, because a
# larger margin resizes cells on A0 paths that B0 does not touch and spends the
# change budget. Slew is repaired to 126 ps.
B0_SETUP_MARGIN ?= 10
B0_HOLD_MARGIN ?= 5
B0_SLEW_MARGIN ?= 10

B0_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(B0_WORK)) \
	DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(DONT_USE_BASE)'

B0_SDC_FILES = $(SDC_FILES) $(wildcard flow/constraints/b0/*.sdc)
B0_REPAIR_INPUTS = $(FLOW_STAMPS)/finish flow/b0.mk flow/b0_repair.tcl flow/slew_relay.tcl $(B0_SDC_FILES)
B0_ROUTE_INPUTS = $(B0_STAMPS)/b0_repair flow/eco_access.tcl flow/eco_route.tcl
B0_FINISH_INPUTS = $(B0_STAMPS)/b0_route flow/finish.mk flow/final_prepare.tcl

# The same stage runner as the A0 flow, with the stamps of B0
define b0_stage
	@mkdir -p $(B0_STAMPS)
	@hash=$$({ sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(B0_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(B0_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  { $(4); } && echo "$$hash" > $(B0_STAMPS)/$(1) && \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(B0_WORK)/stage_times.txt; \
	fi
endef

.PHONY: b0 b0-repair b0-route b0-changes b0-slew b0-metrics b0-signoff

# Repair on the A0 wires, from A0's own extraction. The written SDC and the
# database take the names that the ECO route session reads.
b0-repair: finish
	$(call b0_stage,b0_repair,$(B0_REPAIR_INPUTS),$(DONT_USE_BASE) $(B0_SETUP_MARGIN) $(B0_HOLD_MARGIN) $(B0_SLEW_MARGIN),\
	  $(B0_ORFS) run RUN_SCRIPT=$(abspath flow/b0_repair.tcl) RUN_LOG_NAME_STEM=b0_repair \
	    B0_START=$(abspath $(B0_START_ODB)) B0_SPEF=$(abspath $(B0_START_SPEF)) \
	    B0_SDC=flow/constraints/b0/flow.sdc B0_SETUP_MARGIN=$(B0_SETUP_MARGIN) \
	    B0_HOLD_MARGIN=$(B0_HOLD_MARGIN) B0_SLEW_MARGIN=$(B0_SLEW_MARGIN) \
	    B0_OUTPUT=5_2_eco_placed.odb B0_OUTPUT_SDC=5_1_grt.sdc)

# Changed nets are routed as in the A0 ECO, which keeps the clock wires and
# fills again. It needs the machine's memory, like the A0 route.
b0-route: b0-repair
	$(call b0_stage,b0_route,$(B0_ROUTE_INPUTS),$(ROUTE_CORES),\
	  $(call eco_route_attempts,$(B0_ORFS) NUM_CORES=$(ROUTE_CORES),$(B0_RESULTS),$(B0_LOGS),5_2_eco_placed.odb,b0) && \
	  cp $(B0_RESULTS)/5_1_grt.sdc $(B0_RESULTS)/5_route.sdc)

# Final database, netlist, SPEF and GDS of B0
b0: b0-route
	$(call b0_stage,b0_finish,$(B0_FINISH_INPUTS),$(DONT_USE_BASE),\
	  $(B0_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# Standard cells added, resized or moved against A0, and the frozen objects
b0-changes:
	@B0_START=$(B0_START_ODB) METRICS_ODB=$(B0_RESULTS)/6_final.odb \
	  scripts/metrics/run.sh b0_changes scripts/metrics/b0_changes.tcl $(METRICS_WORK)/b0_changes.log

# Own checks on the B0 database
b0-metrics:
	@status=0; \
	$(MAKE) --no-print-directory metrics-slvt METRICS_FINAL=$(B0_RESULTS)/6_final.odb METRICS_WORK=$(METRICS_WORK)/b0 || status=1; \
	$(MAKE) --no-print-directory metrics-hold METRICS_FINAL=$(B0_RESULTS)/6_final.odb METRICS_WORK=$(METRICS_WORK)/b0 || status=1; \
	$(MAKE) --no-print-directory b0-changes || status=1; \
	$(MAKE) --no-print-directory b0-slew || status=1; \
	exit $$status

b0-signoff: b0
	signoff run signoff/qrt_b0.toml --out build/signoff/qrt_b0 $(SIGNOFF_FLAGS)

# Slew on data and clock nets of B0, each mode at each corner
b0-slew:
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    METRICS_ODB=$(B0_RESULTS)/6_final.odb METRICS_MODE=$$mode METRICS_CORNER=$$corner \
	      scripts/metrics/run.sh b0_slew scripts/metrics/b0_slew.tcl $(METRICS_WORK)/b0/slew_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status
