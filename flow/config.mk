# Mistley-TME flow settings

export DESIGN_NAME = mistley_tme
export DESIGN_NICKNAME = mistley_tme
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# Leave scan_en free in the flow's timing, so that its buffer tree and the shift paths are repaired too
export SCAN_ENABLE_FREE = 1

# SRAM macros
SRAMS = fakeram7_64x256 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(KIT_DIR)/lib/NLDM/$(sram).lib)

# Libraries and corners
# RVT comes first, so registers and clock buffers are RVT and repair may use LVT and SLVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock, so adders are left to ABC.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan
export CORE_UTILIZATION_TARGET = 0.53
export CORE_MARGIN_UM = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/core_size.tcl

# The pin script runs as FOOTPRINT_TCL, right after the tracks are made, so the flow's own pin placer is skipped
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/taps.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/power_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 0

# Threads
export NUM_CORES ?= 4
