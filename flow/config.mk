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

# Stitch the scan chains by location once every cell has its global place, ahead of repair and legalisation
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_finish.tcl
export HOLD_SLACK_MARGIN = 10
# Repair at placement, after the tree and on the routed database leaves 15 ps of setup: with the clock wires on
# their fitted estimate, extraction no longer reads setup better than the tree's estimate (r6 closed at +0.6 ps), and
# t7 with this margin closed at +23.9 ps for 15 um2 of cells.
export SETUP_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 0

# Slew and load margins of every repair_design run: placement, global route and the routed repair
# Extraction read slews up to 30 ps (10%) above the global-route estimate within 10% of the 320 ps limit (r4, r5).
export SLEW_MARGIN = 10
# Extraction read output loads up to 15% above the global-route estimate (r5).
export CAP_MARGIN = 15

# Clock tree
# Each buffer level of the clk tree costs about 40 ps at SS, so the tree is built from BUFx16f with clusters of up
# to 30 registers within 40 um. On r5's placement that took one level off the engine branches, the deepest ones (r5
# had BUFx8 leaves of about 9 registers), and the extracted mean insertion delay at SS fell from 359 to 314 ps.
# Wider clusters took off no more levels and brought the clock pin slew near the 60 ps limit at TT.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_R \
    -buf_list "$(CTS_BUF_LIST)" -sink_clustering_size 30 -sink_clustering_max_diameter 40

# Repair runs in the post-tree hook, after the constraints are read again on the built tree, so that the port
# budgets count from the tree's own mean arrival.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_finish.tcl
export CLOCK_TREE_SDC = $(SDC_FILE)

# Hold is repaired with 20 ps of margin after the tree, where the flow elsewhere keeps 10. Extraction after routing
# read a scan-in hold path 15 ps worse than the tree's placement estimates.
export CLOCK_TREE_HOLD_MARGIN = 20
# The SRAM inputs get 37 ps. In a routed trial of this tree on r5's placement, the long branch (106 um) to
# u_ctu_sram1 came out 14 ps later at FF than estimated, and its inputs went from at least 30 ps of hold slack at
# the tree to 13.7 ps after extraction.
export CLOCK_TREE_SRAM_HOLD_MARGIN = 37

# Routing
# Signals route on M2 to M7 (the layer range is set with the floorplan), because M1 carries the rails.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_check.tcl

# Finishing
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_timing.tcl

# Leave out the final stage's stock IR analysis. It feeds the grid at the tool's own points with the tool's default
# activity at SS, so its figure (4.2% on VDD and 4.5% on VSS on r7) answers neither the sign-off question nor the
# margin one. Sign-off's IR check feeds the 189 M7 points of each rail at TT with the workload's activity, and
# make ir-margin gives the SS figure at those points with the default activity.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Threads
export NUM_CORES ?= 4
