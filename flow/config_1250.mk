# Mistley-TME flow settings of the 1.25 GHz grade
#
# The grade is the change 1 revision placed and routed anew at 800 ps in the released outline, with the released
# pins, pin order and macro places. It takes every setting of the released flow (config.mk) and changes only those
# below. Each setting here is part of the digest of every stage of the grade.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

GRADE_SCRIPTS := $(PROJECT_ROOT)/flow/g1250

# Constraints of the grade: the specification's with the clock and the budgets that follow it scaled
export SDC_FILE = $(PROJECT_ROOT)/constraints/func_1250.sdc
export CLOCK_TREE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 800

# Floorplan
# The released outline, not one sized from the grade's netlist, so that the macro is a drop-in
export PRE_FLOORPLAN_TCL = $(GRADE_SCRIPTS)/outline.tcl

# Placement
# The stitch ends every chain on a register with a reset (the plan, section Scan)
export POST_GLOBAL_PLACE_TCL = $(GRADE_SCRIPTS)/place_stitch.tcl

# Clock tree
# SRAM lead aimed at 62 ps and held to 56 to 68 ps at SS on the tree's estimate, in place of 66 and 60 to 76.
# In run g2 extraction read every SRAM lead 3.2 to 10.9 ps longer than that estimate (u_ctu_sram1 70.4 ps on the
# estimate, 81.3 ps extracted, against 60 +- 20), while the released runs r4 and r5 read 13 ps shorter to 9 ps
# longer. A lead of 56 to 68 ps on the estimate stays within 43 to 79 ps for either drift.
export SRAM_LEAD_PS = 62
export SRAM_LEAD_FLOOR_PS = 56
export SRAM_LEAD_CEILING_PS = 68
# A delay buffer is a step of about 24 ps, wider than that window, so runs g2 and g4 each left one SRAM outside
# 60 +- 20 after extraction. Run g5 set SRAM_LEAD_DRIVES to BUFx4f, BUFx5, BUFx6f, BUFx8, BUFx10 and BUFx12f (all
# _ASAP7_75t_R), so that the tree stage tried each beside each SRAM and kept the one whose lead at SS was nearest
# 62 ps under both ceilings: every lead was in its band after extraction (54.4 to 68.1 ps at SS), but its changed
# tree left hop_ready 2.7 ps short after the routed repair and the Vt swaps, and its final stage failed (run record
# g5). The grade is therefore built as in run g4, without the setting.
export SRAM_LEAD_DRIVES =

# Routing

# Finishing
# The routed database's last setup misses are closed by Vt swaps alone (flow/g1250/final_vt_eco.tcl), up to 5 ps
# over the target, since a swap changes no wire and the extraction before it still holds.
export GRADE_ECO_SETUP_MARGIN = 5
