# OpenROAD-flow-scripts settings for qrt on ASAP7

export QRT_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
QRT_ROOT := $(patsubst %/,%,$(dir $(QRT_FLOW)))
DESIGN_JSON ?= design.json

export DESIGN_NAME = qrt
export DESIGN_NICKNAME = qrt
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES = $(addprefix $(QRT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(QRT_ROOT)/$(DESIGN_JSON)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(QRT_FLOW)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# SRAM views
QRT_SRAMS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(QRT_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(QRT_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# Corners: synthesis maps at the slow one, repair sees both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(addprefix $(QRT_FLOW)/,synth.mk floorplan.mk place.mk cts.mk route.mk finish.mk)
