# Mistley-TME flow targets: synth, floorplan, place, cts, route, final
#
# Each stage reruns only when the content of its inputs changes. A stage's digest covers its own inputs, its own
# section of config.mk and the digest of the stage before it, so a touched file with unchanged content rebuilds
# nothing, and a setting of a late stage reruns only that stage and the ones after it.

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 4
RTL_FILES ?= $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv))
# FLOW_CONFIG is the settings file that the flow reads; the grade's (flow/config_1250.mk) includes config.mk. The
# digests read each stage's section from every file of FLOW_CONFIG_FILES, and a stage's inputs include the grade's
# own scripts of that stage (GRADE_*_INPUTS), so the released variants' digests are those of config.mk alone.
FLOW_CONFIG ?= $(FLOW_PROJECT)/flow/config.mk
FLOW_BASE_CONFIG = $(FLOW_PROJECT)/flow/config.mk
FLOW_CONFIG_FILES = $(sort $(FLOW_BASE_CONFIG) $(FLOW_CONFIG))
FLOW_SDC ?= $(FLOW_PROJECT)/constraints/func.sdc
PYTHON ?= python3

# DFFHQx4 has no scan twin, and the platform's own DONT_USE_CELLS is overwritten unless it is given here
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) \
    WORK_HOME=$(FLOW_WORK) \
    FLOW_VARIANT=$(FLOW_VARIANT) \
    NUM_CORES=$(NUM_CORES) \
    VERILOG_FILES="$(RTL_FILES)" \
    DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mistley_tme/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/mistley_tme/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/mistley_tme/$(FLOW_VARIANT)
FLOW_SETTINGS = $(FLOW_VARIANT) $(FLOW_DONT_USE)

SYNTH_INPUTS = $(RTL_FILES) $(FLOW_SDC) $(GRADE_SYNTH_INPUTS)
FLOORPLAN_INPUTS = $(addprefix $(FLOW_PROJECT)/flow/,core_size.tcl pins.tcl scan_swap.tcl macros.tcl taps.tcl power_grid.tcl) $(GRADE_FLOORPLAN_INPUTS)
PLACE_INPUTS = $(addprefix $(FLOW_PROJECT)/flow/,scan_stitch.tcl place_finish.tcl) $(GRADE_PLACE_INPUTS)
CTS_INPUTS = $(addprefix $(FLOW_PROJECT)/flow/,clock_arrival.tcl clock_tree_prepare.tcl clock_tree_finish.tcl) $(GRADE_CTS_INPUTS)
ROUTE_INPUTS = $(FLOW_PROJECT)/flow/global_route_check.tcl $(GRADE_ROUTE_INPUTS)
FINAL_INPUTS = $(addprefix $(FLOW_PROJECT)/flow/,clock_arrival.tcl routed_repair.tcl final_timing.tcl) $(GRADE_FINAL_INPUTS)

# Print the lines of config.mk from one section heading to the next (an empty name: from the start, to the end)
comma := ,
config_section = for config in $(FLOW_CONFIG_FILES); do \
    sed -n '$(if $(1),/^\# $(1)$$/,1)$(comma)$(if $(2),/^\# $(2)$$/,$$)p' $$config; done

# Write a digest of the listed files, a config.mk section and the settings; replace the stamp only when it differs
define flow_digest
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do echo "$$file"; cat "$$file"; done; $(3); echo '$(FLOW_SETTINGS)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "flow: $(notdir $(1)) changed"; fi
endef

.PHONY: synth floorplan place cts route final flow-force

flow-force:

$(FLOW_STAMPS)/synth.digest: flow-force
	$(call flow_digest,$@,$(SYNTH_INPUTS),$(call config_section,,Floorplan))

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.digest
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $< $@

$(FLOW_STAMPS)/floorplan.digest: $(FLOW_STAMPS)/synth.done flow-force
	$(call flow_digest,$@,$(FLOW_STAMPS)/synth.done $(FLOORPLAN_INPUTS),$(call config_section,Floorplan,Placement))

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.digest
	$(ORFS) do-floorplan
	cp $< $@

$(FLOW_STAMPS)/place.digest: $(FLOW_STAMPS)/floorplan.done flow-force
	$(call flow_digest,$@,$(FLOW_STAMPS)/floorplan.done $(PLACE_INPUTS),$(call config_section,Placement,Clock tree))

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.digest
	$(ORFS) do-place
	cp $< $@

$(FLOW_STAMPS)/cts.digest: $(FLOW_STAMPS)/place.done flow-force
	$(call flow_digest,$@,$(FLOW_STAMPS)/place.done $(CTS_INPUTS),$(call config_section,Clock tree,Routing))

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.digest
	$(ORFS) do-cts
	cp $< $@

# Global route, then detailed route only once global route has no overflow and timing is nearly met
# The router is given 25 ps of setup and 5 ps of hold below zero at global route, because extraction after
# detailed routing has read 20 to 45 ps better setup than the global-route estimate on this kit.
ROUTE_SETUP_FLOOR_PS ?= -25
ROUTE_HOLD_FLOOR_PS ?= -5
GLOBAL_ROUTE_SUMMARY = $(FLOW_REPORTS)/5_1_grt_summary.txt

$(FLOW_STAMPS)/route.digest: $(FLOW_STAMPS)/cts.done flow-force
	$(call flow_digest,$@,$(FLOW_STAMPS)/cts.done $(ROUTE_INPUTS),$(call config_section,Routing,Finishing))

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.digest
	rm -f $(GLOBAL_ROUTE_SUMMARY)
	$(ORFS) do-5_1_grt
	@awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ +\/ +[0-9]+ +\/ +[0-9]+ *$$/ { if (!found || $$NF > overflow) overflow = $$NF; found = 1 } \
	    END { if (found) print "overflow", overflow }' $(FLOW_LOGS)/5_1_grt.log >> $(GLOBAL_ROUTE_SUMMARY)
	@awk -v setup_floor=$(ROUTE_SETUP_FLOOR_PS) -v hold_floor=$(ROUTE_HOLD_FLOOR_PS) ' \
	    { value[$$1] = $$2; print "route: global route " $$1 " " $$2 } \
	    END { \
	        if (!("overflow" in value) || !("setup_wns_ps" in value) || !("hold_wns_ps" in value)) { \
	            print "route: the global route summary is incomplete"; exit 1 } \
	        if (value["overflow"] != 0) { print "route: global route overflows, detailed route not started"; exit 1 } \
	        if (value["setup_wns_ps"] < setup_floor || value["hold_wns_ps"] < hold_floor) { \
	            print "route: timing at global route is below " setup_floor " ps setup or " hold_floor \
	                " ps hold, detailed route not started"; exit 1 } \
	    }' $(GLOBAL_ROUTE_SUMMARY)
	$(ORFS) do-5_2_route
	@violations=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["detailedroute__route__drc_errors"])' \
	    $(FLOW_LOGS)/5_2_route.json); \
	    echo "route: detailed route left $$violations violations"; \
	    test "$$violations" = 0
	cp $< $@

# Fill, repair on extracted parasitics, final report and GDS
# The repair stage rewrites 5_route.odb only when it changed something, and stops the build on any timing, slew,
# capacitance or fanout miss or router violation left after it. A variant that names FINAL_ECO_SCRIPT hands the
# repair's database to that script instead when misses are left, and the script must end clean.
FINAL_ECO_SCRIPT ?=
$(FLOW_STAMPS)/final.digest: $(FLOW_STAMPS)/route.done flow-force
	$(call flow_digest,$@,$(FLOW_STAMPS)/route.done $(FINAL_INPUTS),$(call config_section,Finishing,))

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.digest
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(if $(FINAL_ECO_SCRIPT),rm -f $(FLOW_RESULTS)/5_4_repair_failed.odb)
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/routed_repair.tcl RUN_LOG_NAME_STEM=5_4_repair $(if $(FINAL_ECO_SCRIPT),|| test -f $(FLOW_RESULTS)/5_4_repair_failed.odb)
	$(if $(FINAL_ECO_SCRIPT),$(ORFS) run RUN_SCRIPT=$(FINAL_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_5_eco)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds elapsed
	cp $< $@

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
route: $(FLOW_STAMPS)/route.done
final: $(FLOW_STAMPS)/final.done

# Placed database and its floorplan check
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_CHECK = PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
    openroad -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/check_floorplan.tcl

# Clock trees and Vt mix of a database: make clock-report CORNER=slow [ODB=...], make vt-mix [ODB=...]
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
ODB ?= $(FINAL_ODB)
CORNER ?= slow

.PHONY: clock-report vt-mix
clock-report:
	CLOCK_REPORT_ODB=$(ODB) CLOCK_REPORT_CORNER=$(CORNER) \
	    openroad -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/clock_report.tcl

vt-mix:
	VT_MIX_ODB=$(ODB) openroad -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/vt_mix.tcl

# Static IR drop at SS with the default activity, fed at the top's M8 crossings: make ir-margin [IR_VARIANT=recovered]
# IR_FEED=pins feeds the grid at its pin shapes instead, as the flow's own report did.
IR_VARIANT ?= $(FLOW_VARIANT)
IR_RESULTS = $(FLOW_WORK)/results/asap7/mistley_tme/$(IR_VARIANT)
IR_SOURCES ?= $(FLOW_PROJECT)/signoff/mistley_tme.sources.toml
IR_FEED ?= top
IR_WORK ?= $(FLOW_PROJECT)/build/ir_margin/$(IR_VARIANT)-$(IR_FEED)

.PHONY: ir-margin
ir-margin:
	@mkdir -p $(IR_WORK)
	set -o pipefail; IR_MARGIN_ODB=$(IR_RESULTS)/6_final.odb IR_MARGIN_SPEF=$(IR_RESULTS)/6_final.spef \
	    IR_MARGIN_SOURCES=$(IR_SOURCES) IR_MARGIN_FEED=$(IR_FEED) IR_MARGIN_WORK=$(IR_WORK) \
	    openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/ir_margin.tcl \
	    2>&1 | tee $(IR_WORK)/ir_margin.log | grep --line-buffered '^ir_margin: '
