# Implementation flow on OpenROAD-flow-scripts, included by the top Makefile.
# A stage runs again when the content of its inputs changes, not their dates.

FLOW_RUN ?= base
DESIGN_JSON ?= design.json
NUM_CORES ?= 8
# Detailed routing runs alone on the machine, so it takes 14 threads. The count
# is fixed so that the routing repeats.
ROUTE_CORES ?= 14
# The timing ECO's route also runs alone and takes as long as a whole route.
ECO_CORES ?= 14
FLOW_WORK := build/flow/$(FLOW_RUN)
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/qrt/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/qrt/base

# Cells kept out of the netlist. DFFHQx4 has no scan twin, and SLVT is left to
# timing repair so that it lands only on paths that need it.
DONT_USE_BASE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE_SYNTH := $(DONT_USE_BASE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
	DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES)

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES = $(wildcard flow/constraints/*.sdc)
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) flow/config.mk flow/synth.mk flow/synth_memories.tcl \
	flow/check_constraints.tcl
FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth flow/floorplan.mk flow/common.tcl flow/outline.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/supply_check.tcl
GLOBAL_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan flow/place.mk flow/common.tcl \
	flow/scan_stitch.tcl flow/pins.tcl flow/check_constraints.tcl
PLACE_INPUTS = $(FLOW_STAMPS)/global_place flow/place.mk flow/release_density_caps.tcl flow/place_repair.tcl
CTS_INPUTS = $(FLOW_STAMPS)/place flow/cts.mk flow/common.tcl flow/cts_prepare.tcl flow/cts_repair.tcl flow/slew_relay.tcl
GRT_INPUTS = $(FLOW_STAMPS)/cts flow/route.mk
ROUTE_INPUTS = $(FLOW_STAMPS)/grt flow/detail_route.mk
FINISH_INPUTS = $(FLOW_STAMPS)/eco flow/finish.mk flow/final_prepare.tcl
ECO_INPUTS = $(FLOW_STAMPS)/route flow/eco.mk flow/eco_extract.tcl flow/eco_repair.tcl flow/slew_relay.tcl flow/port_gate.tcl flow/eco_access.tcl \
	flow/eco_route.tcl

# Stage runner: $(1) stage, $(2) input files, $(3) settings, $(4) commands.
# The stamp holds the hash of the inputs that the stage last completed with.
define run_stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$({ sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  { $(4); } && echo "$$hash" > $(FLOW_STAMPS)/$(1) && \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_WORK)/stage_times.txt; \
	fi
endef

# Constraint check of one mode's SDC on a stage's database
check_sdc = $(ORFS) run RUN_SCRIPT=$(abspath flow/check_constraints.tcl) \
	RUN_LOG_NAME_STEM=check_$(1)_$(2) CHECK_SDC=flow/constraints/$(1).sdc CHECK_ODB=$(2).odb

# The three SDCs of a stage are checked side by side, and any failure fails it
check_sdc_modes = \
	$(call check_sdc,flow,$(1)) & flow_check=$$!; \
	$(call check_sdc,func,$(1)) & func_check=$$!; \
	$(call check_sdc,shift,$(1)) & shift_check=$$!; \
	checks=0; \
	wait $$flow_check || checks=1; \
	wait $$func_check || checks=1; \
	wait $$shift_check || checks=1; \
	[ $$checks -eq 0 ]

.PHONY: synth floorplan global_place place_legal place cts grt route eco finish flow-check early place-image b0-forecast bumps handoff

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),$(DONT_USE_SYNTH) $(NUM_CORES),\
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-yosys-canonicalize do-yosys do-1_synth && \
	  { $(call check_sdc_modes,1_synth); })

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(DONT_USE_BASE),\
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-floorplan)

global_place: floorplan
	$(call run_stage,global_place,$(GLOBAL_PLACE_INPUTS),$(DONT_USE_BASE),\
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  { $(call check_sdc_modes,3_3_place_gp); })

place: global_place
	$(call run_stage,place,$(PLACE_INPUTS),$(DONT_USE_BASE),\
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(DONT_USE_BASE),\
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-4_1_cts do-4_cts)

# Repair margins (ps) after global routing. In run r06 sign-off's extracted
# setup read 35 ps worse than this stage's estimate (-30.1 ps against
# +5.0 ps), so setup is repaired to 40 ps here. Hold keeps the tree stage's
# 10 ps. In run r08 the tree stage repaired 1,885 endpoints to just over
# 10 ps, and a 25 ps margin here then made 10,940 endpoints repair targets.
GRT_SETUP_MARGIN ?= 40
GRT_HOLD_MARGIN ?= 10
grt: cts
	$(call run_stage,grt,$(GRT_INPUTS),$(DONT_USE_BASE) $(GRT_SETUP_MARGIN) $(GRT_HOLD_MARGIN),\
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' SETUP_SLACK_MARGIN=$(GRT_SETUP_MARGIN) \
	    HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN) do-5_1_grt)

# Detailed routing, then filler cells
route: grt
	$(call run_stage,route,$(ROUTE_INPUTS),$(DONT_USE_BASE) $(ROUTE_CORES),\
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Pin access on a repaired database, then its route in attempts. An attempt
# that stops on DRT-1231 lists the nets on those pins in eco_rerouted_nets.txt
# and ends with FLW-0933, and the next attempt routes them again.
# $(1) ORFS command, $(2) results folder, $(3) logs folder, $(4) repaired
# database, $(5) log name
ECO_ROUTE_ATTEMPTS ?= 6
define eco_route_attempts
  $(1) run RUN_SCRIPT=$(abspath flow/eco_access.tcl) RUN_LOG_NAME_STEM=$(5)_access \
    ECO_INPUT=$(4) ECO_OUTPUT=5_2_eco_access.odb && \
  rm -f $(2)/eco_rerouted_nets.txt && \
  attempt=1 && \
  until $(1) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=$(5)_route_$$attempt \
      ECO_INPUT=5_2_eco_access.odb ECO_OUTPUT=5_2_eco.odb; do \
    grep -q FLW-0933 $(3)/$(5)_route_$$attempt.log && \
      [ $$attempt -lt $(ECO_ROUTE_ATTEMPTS) ] || exit 1; \
    attempt=$$(($$attempt + 1)); \
  done
endef

# Timing ECO on the detailed-routed database: extraction into a SPEF, repair on
# those wires into 5_2_eco_placed.odb, then pin access and the route of the
# changed nets into 5_2_eco.odb, and fill into 5_route.odb, which the finish
# stage reads. A second round does the same on the first round's route where
# its extraction still shows a miss, a third on the second's and a fourth on the
# third's (flow/eco.mk). Its routing needs the
# machine's memory, like the route stage.
include flow/eco.mk
eco: route
	$(call run_stage,eco,$(ECO_INPUTS),$(DONT_USE_BASE) $(ECO_CORES) $(ECO2_SETUP_MARGIN) $(ECO2_HOLD_MARGIN) $(ECO2_SLEW_MARGIN) $(ECO3_SETUP_MARGIN) $(ECO3_HOLD_MARGIN) $(ECO3_SLEW_MARGIN) $(ECO4_SETUP_MARGIN) $(ECO4_HOLD_MARGIN) $(ECO4_SLEW_MARGIN) $(ECO4_LATE_CAPTURE_MISS),\
	  $(ORFS) NUM_CORES=$(ECO_CORES) run \
	    RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_2_eco_extract \
	    ECO_INPUT=5_2_route.odb ECO_SPEF=eco_extracted.spef && \
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' NUM_CORES=$(ECO_CORES) run \
	    RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_2_eco_repair \
	    ECO_INPUT=5_2_route.odb ECO_SPEF=eco_extracted.spef ECO_OUTPUT=5_2_eco_placed.odb && \
	  $(call eco_route_attempts,$(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' NUM_CORES=$(ECO_CORES),\
	    $(FLOW_RESULTS),$(FLOW_LOGS),5_2_eco_placed.odb,5_2_eco) && \
	  rm -f $(FLOW_RESULTS)/5_2_eco2_placed.odb && \
	  $(ORFS) NUM_CORES=$(ECO_CORES) run \
	    RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_2_eco2_extract \
	    ECO_INPUT=5_2_eco.odb ECO_SPEF=eco2_extracted.spef && \
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' NUM_CORES=$(ECO_CORES) run \
	    RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_2_eco2_repair ECO_ROUND=2 \
	    ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) \
	    ECO_SLEW_MARGIN=$(ECO2_SLEW_MARGIN) \
	    ECO_INPUT=5_2_eco.odb ECO_SPEF=eco2_extracted.spef ECO_OUTPUT=5_2_eco2_placed.odb && \
	  if [ -f $(FLOW_RESULTS)/5_2_eco2_placed.odb ]; then \
	    cp $(FLOW_RESULTS)/eco_rerouted_nets.txt $(FLOW_RESULTS)/eco1_rerouted_nets.txt && \
	    $(call eco_route_attempts,$(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' NUM_CORES=$(ECO_CORES),\
	      $(FLOW_RESULTS),$(FLOW_LOGS),5_2_eco2_placed.odb,5_2_eco2) && \
	    $(call eco_round_3); \
	  fi)

# The third round, only after a second: SRAM clocks may be delayed there
# (flow/eco.mk)
define eco_round_3
  rm -f $(FLOW_RESULTS)/5_2_eco3_placed.odb && \
  $(ORFS) NUM_CORES=$(ECO_CORES) run \
    RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_2_eco3_extract \
    ECO_INPUT=5_2_eco.odb ECO_SPEF=eco3_extracted.spef && \
  $(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' NUM_CORES=$(ECO_CORES) run \
    RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_2_eco3_repair ECO_ROUND=3 \
    ECO_SETUP_MARGIN=$(ECO3_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO3_HOLD_MARGIN) \
    ECO_SLEW_MARGIN=$(ECO3_SLEW_MARGIN) \
    ECO_INPUT=5_2_eco.odb ECO_SPEF=eco3_extracted.spef ECO_OUTPUT=5_2_eco3_placed.odb && \
  if [ -f $(FLOW_RESULTS)/5_2_eco3_placed.odb ]; then \
    cp $(FLOW_RESULTS)/eco_rerouted_nets.txt $(FLOW_RESULTS)/eco2_rerouted_nets.txt && \
    $(call eco_route_attempts,$(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' NUM_CORES=$(ECO_CORES),\
      $(FLOW_RESULTS),$(FLOW_LOGS),5_2_eco3_placed.odb,5_2_eco3) && \
    $(call eco_round_4); \
  fi
endef

# The fourth round, only after a third: launch clocks may move up their tree
# there, and smaller misses get a later capture clock (flow/eco.mk)
define eco_round_4
  rm -f $(FLOW_RESULTS)/5_2_eco4_placed.odb && \
  $(ORFS) NUM_CORES=$(ECO_CORES) run \
    RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_2_eco4_extract \
    ECO_INPUT=5_2_eco.odb ECO_SPEF=eco4_extracted.spef && \
  $(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' NUM_CORES=$(ECO_CORES) run \
    RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_2_eco4_repair ECO_ROUND=4 \
    ECO_SETUP_MARGIN=$(ECO4_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO4_HOLD_MARGIN) \
    ECO_SLEW_MARGIN=$(ECO4_SLEW_MARGIN) ECO_LATE_CAPTURE_MISS=$(ECO4_LATE_CAPTURE_MISS) \
    ECO_INPUT=5_2_eco.odb ECO_SPEF=eco4_extracted.spef ECO_OUTPUT=5_2_eco4_placed.odb && \
  if [ -f $(FLOW_RESULTS)/5_2_eco4_placed.odb ]; then \
    cp $(FLOW_RESULTS)/eco_rerouted_nets.txt $(FLOW_RESULTS)/eco3_rerouted_nets.txt && \
    $(call eco_route_attempts,$(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' NUM_CORES=$(ECO_CORES),\
      $(FLOW_RESULTS),$(FLOW_LOGS),5_2_eco4_placed.odb,5_2_eco4); \
  fi
endef

# Final database, netlist, SPEF and GDS
finish: eco
	$(call run_stage,finish,$(FINISH_INPUTS),$(DONT_USE_BASE),\
	  $(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)' do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# Database that the floorplan check and the early sign-off read. CI gives the
# legalised global placement (CHECK_STAGE=3_3_place_legal), which holds the
# stitched chains and the placed pins, and so skips the placement repair.
CHECK_STAGE ?= 3_place
CHECK_AFTER := $(if $(filter 3_3_place_legal,$(CHECK_STAGE)),place_legal,place)

place_legal: global_place
	$(call run_stage,place_legal,$(FLOW_STAMPS)/global_place flow/legalize.tcl flow/release_density_caps.tcl,,\
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/legalize.tcl) RUN_LOG_NAME_STEM=3_3_place_legal)

# Floorplan and scan targets on the placed database
flow-check: $(CHECK_AFTER)
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.py) RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(abspath $(FLOW_RESULTS)/$(CHECK_STAGE).odb) FLOORPLAN_RECORD=$(abspath $(FLOW_RESULTS)/floorplan.json)

# The report is copied beside the run because every sign-off run empties its folder.
early: $(CHECK_AFTER)
	signoff run signoff/qrt.toml --early $(FLOW_RESULTS)/$(CHECK_STAGE).odb; status=$$?; \
	  cp build/signoff/qrt.early/report.json $(FLOW_WORK)/early_report.json; exit $$status

place-image: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/place_image.py) RUN_LOG_NAME_STEM=place_image \
	  IMAGE_ODB=$(abspath $(FLOW_RESULTS)/3_place.odb) IMAGE_FILE=$(abspath build/flow/$(FLOW_RUN)_place.png)

# B0 forecast of the routed database, one corner a session
b0-forecast: finish
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/b0_forecast.tcl) RUN_LOG_NAME_STEM=b0_forecast_$$corner CORNERS=$$corner \
	    FORECAST_ODB=$(abspath $(FLOW_RESULTS)/6_final.odb) FORECAST_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) \
	    FORECAST_OUT=$(abspath $(FLOW_WORK))/b0_forecast_$$corner.json || exit 1; \
	done

# IR-drop feed points of the bumps, from the floorplan's M9 straps
bumps: floorplan
	BUMP_ODB=$(FLOW_RESULTS)/2_floorplan.odb BUMP_TOML=signoff/qrt_bumps.toml \
	  openroad -exit -no_init scripts/bump_sources.tcl

# Hand-off views of a revision: GDS, netlist, SPEF, SDC by mode, LEF and one
# Liberty view a corner. Each timing view is written in a session of its own,
# because with both corners loaded the fast view takes the slow corner's
# clock-to-output. The views come from the revision's functional SDC as
# handed off, without set_driving_cell, which write_timing_model would count
# into every arc.
# $(1) ORFS command, $(2) results folder, $(3) output folder, $(4) SDC folder
define handoff_views
	mkdir -p $(3)
	cp $(2)/6_final.gds $(3)/qrt.gds
	cp $(2)/6_final.v $(3)/qrt.v
	cp $(2)/6_final.spef $(3)/qrt.spef
	for mode in func shift; do \
	  $(1) run RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) RUN_LOG_NAME_STEM=handoff_sdc_$$mode CORNERS=slow \
	    HANDOFF_MODE_SDC=$(4)/$$mode.sdc HANDOFF_SDC_OUT=$(abspath $(3))/qrt_$$mode.sdc || exit 1; \
	done
	grep -v '^set_driving_cell ' $(3)/qrt_func.sdc > $(2)/qrt_func_views.sdc
	for corner in slow fast; do \
	  $(1) run RUN_SCRIPT=$(abspath flow/handoff_views.tcl) RUN_LOG_NAME_STEM=handoff_$$corner \
	    CORNERS=$$corner HANDOFF_SDC=qrt_func_views.sdc HANDOFF_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) && \
	  cp $(2)/qrt_$$corner.lib $(3)/qrt_$$corner.lib || exit 1; \
	done
	cp $(2)/qrt.lef $(3)/qrt.lef
endef

HANDOFF := build/handoff
handoff: finish b0
	$(call handoff_views,$(ORFS) DONT_USE_CELLS='$(DONT_USE_BASE)',$(FLOW_RESULTS),$(HANDOFF)/a0,flow/constraints)
	$(call handoff_views,$(B0_ORFS),$(B0_RESULTS),$(HANDOFF)/b0,flow/constraints/b0)

# Revision B0
include flow/b0.mk
