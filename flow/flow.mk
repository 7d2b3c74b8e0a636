# Mistley-TME flow targets: synth, floorplan, place
#
# Each stage reruns only when the content of its inputs changes. A stage's digest covers its own inputs and the
# digest of the stage before it, so a touched file with unchanged content rebuilds nothing.

FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 4
RTL_FILES ?= $(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv))

# DFFHQx4 has no scan twin, and the platform's own DONT_USE_CELLS is overwritten unless it is given here
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
    WORK_HOME=$(FLOW_WORK) \
    FLOW_VARIANT=$(FLOW_VARIANT) \
    NUM_CORES=$(NUM_CORES) \
    VERILOG_FILES="$(RTL_FILES)" \
    DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mistley_tme/$(FLOW_VARIANT)
FLOW_SETTINGS = $(FLOW_VARIANT) $(FLOW_DONT_USE)

SYNTH_INPUTS = $(RTL_FILES) $(FLOW_PROJECT)/constraints/func.sdc $(FLOW_PROJECT)/flow/config.mk
FLOORPLAN_INPUTS = $(addprefix $(FLOW_PROJECT)/flow/,core_size.tcl pins.tcl scan_swap.tcl macros.tcl taps.tcl power_grid.tcl)
PLACE_INPUTS = $(FLOW_PROJECT)/flow/config.mk

# Write a digest of the listed files and the settings; replace the stamp only when it differs
define flow_digest
	@mkdir -p $(dir $(1))
	@{ for file in $(2); do echo "$$file"; cat "$$file"; done; echo '$(FLOW_SETTINGS)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "flow: $(notdir $(1)) changed"; fi
endef

.PHONY: synth floorplan place flow-force

flow-force:

$(FLOW_STAMPS)/synth.digest: flow-force
	$(call flow_digest,$@,$(SYNTH_INPUTS))

$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.digest
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $< $@

$(FLOW_STAMPS)/floorplan.digest: $(FLOW_STAMPS)/synth.done flow-force
	$(call flow_digest,$@,$(FLOW_STAMPS)/synth.done $(FLOORPLAN_INPUTS))

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.digest
	$(ORFS) do-floorplan
	cp $< $@

$(FLOW_STAMPS)/place.digest: $(FLOW_STAMPS)/floorplan.done flow-force
	$(call flow_digest,$@,$(FLOW_STAMPS)/floorplan.done $(PLACE_INPUTS))

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.digest
	$(ORFS) do-place
	cp $< $@

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done

# Placed database and its floorplan check
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FLOORPLAN_CHECK = PLACED_ODB=$(PLACED_ODB) FLOW_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
    openroad -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/check_floorplan.tcl
