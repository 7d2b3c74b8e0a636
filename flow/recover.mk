# Leakage recovery and Vt-mix reports
#
# make recover swaps the base variant's routed cells to higher-Vt flavours (scripts/vt_recover.tcl) and streams the
# result with the flow's GDS step, as variant recovered. Like the flow stages, it reruns only when
# the content of its inputs changes. RECOVER_BASE is the target that builds the base variant; set it empty to
# recover a database that is already in place (FLOW_VARIANT names its folder).

RECOVER_VARIANT ?= recovered
RECOVER_BASE ?= final
RECOVER_FLAVOURS ?= SLVT LVT RVT SRAM
# Guards below the recovery script's own slack reading. On a recovered copy of r5, sign-off read register paths
# within 0.7 ps of that reading and port paths 2.0 ps below it, and hold 0.9 ps above it on r5 itself. The script
# adds the offset of the port budgets' reference register to the setup guard.
RECOVER_SETUP_GUARD_PS ?= 4.0
RECOVER_HOLD_GUARD_PS ?= 1.0

RECOVER_RESULTS = $(FLOW_WORK)/results/asap7/mistley_tme/$(RECOVER_VARIANT)
RECOVER_LOGS = $(FLOW_WORK)/logs/asap7/mistley_tme/$(RECOVER_VARIANT)
RECOVER_STAMPS = $(FLOW_WORK)/stamps/$(RECOVER_VARIANT)
RECOVER_INPUTS = $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.spef 6_final.sdc 1_2_yosys.v) \
    $(FLOW_PROJECT)/scripts/vt_recover.tcl $(FLOW_SDC)
RECOVER_SETTINGS = $(RECOVER_FLAVOURS) $(RECOVER_SETUP_GUARD_PS) $(RECOVER_HOLD_GUARD_PS)

# The platform adds a flavour's LEF, Liberty and GDS only when ASAP7_USE_VT names it, and it cannot name SRAM, whose
# Liberty files lack the VT in their names. The GDS step of the recovered variant therefore gets every flavour's LEF
# beside the SRAM macros' (named in config.mk) and the GDS of each flavour that config.mk leaves out.
RECOVER_KIT = $(FLOW_HOME)/platforms/asap7
recover_tag = $(if $(filter SRAM,$(1)),SRAM,$(patsubst %VT,%,$(1)))
RECOVER_MACROS := $(shell sed -n 's/^SRAMS = //p' $(FLOW_BASE_CONFIG))
RECOVER_LEFS = $(foreach macro,$(RECOVER_MACROS),$(RECOVER_KIT)/lef/$(macro).lef) \
    $(foreach flavour,$(filter-out RVT,$(RECOVER_FLAVOURS)),$(RECOVER_KIT)/lef/asap7sc7p5t_28_$(call recover_tag,$(flavour))_1x_220121a.lef)
RECOVER_GDS = $(foreach flavour,$(filter-out RVT LVT SLVT,$(RECOVER_FLAVOURS)),$(RECOVER_KIT)/gds/asap7sc7p5t_28_$(call recover_tag,$(flavour))_220121a.gds)

RECOVER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) \
    WORK_HOME=$(FLOW_WORK) \
    FLOW_VARIANT=$(RECOVER_VARIANT) \
    NUM_CORES=$(NUM_CORES) \
    VERILOG_FILES="$(RTL_FILES)" \
    DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    ADDITIONAL_LEFS="$(RECOVER_LEFS)" \
    ADDITIONAL_GDS="$(RECOVER_GDS)"

.PHONY: recover vt-mix-base vt-mix-recovered vt-mix-reports signoff-recovered

$(RECOVER_STAMPS)/recover.digest: $(RECOVER_BASE) flow-force
	$(call flow_digest,$@,$(RECOVER_INPUTS),echo '$(RECOVER_SETTINGS)')

$(RECOVER_STAMPS)/recover.done: $(RECOVER_STAMPS)/recover.digest
	@mkdir -p $(RECOVER_RESULTS) $(RECOVER_LOGS)
	rm -f $(addprefix $(RECOVER_RESULTS)/,6_final.odb 6_final.def 6_final.gds 6_1_merged.gds)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_final.spef $(RECOVER_RESULTS)/
	set -o pipefail; RECOVER_ODB=$(FLOW_RESULTS)/6_final.odb RECOVER_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    RECOVER_OUT=$(RECOVER_RESULTS)/6_final.odb RECOVER_DEF=$(RECOVER_RESULTS)/6_final.def \
	    RECOVER_FLAVOURS="$(RECOVER_FLAVOURS)" \
	    RECOVER_SETUP_GUARD_PS=$(RECOVER_SETUP_GUARD_PS) RECOVER_HOLD_GUARD_PS=$(RECOVER_HOLD_GUARD_PS) \
	    openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(FLOW_PROJECT)/scripts/vt_recover.tcl \
	    2>&1 | tee $(RECOVER_LOGS)/vt_recover.log | grep --line-buffered '^vt_recover: '
	$(RECOVER_ORFS) do-gds
	cp $< $@

recover: $(RECOVER_STAMPS)/recover.done

# Vt mix and leakage before and after recovery
VT_MIX_REPORTS = $(FLOW_PROJECT)/build/reports

# The reports name their database from the project's root, so that a rebuild anywhere writes the same text.
vt_mix_report = @mkdir -p $(VT_MIX_REPORTS); \
	set -o pipefail; { echo "\# Vt mix and leakage of the $(1) database, written by make vt-mix-$(1) with scripts/vt_mix.tcl"; \
	cd $(FLOW_PROJECT) && VT_MIX_ODB=$(patsubst $(FLOW_PROJECT)/%,%,$(2)) openroad -threads $(NUM_CORES) -no_init \
	    -no_splash -exit scripts/vt_mix.tcl 2>&1 | grep '^vt_mix: '; } | tee $(VT_MIX_REPORTS)/vt_mix_$(1).txt

vt-mix-base: $(RECOVER_BASE)
	$(call vt_mix_report,base,$(FLOW_RESULTS)/6_final.odb)

vt-mix-recovered: recover
	$(call vt_mix_report,recovered,$(RECOVER_RESULTS)/6_final.odb)

vt-mix-reports: vt-mix-base vt-mix-recovered

# Sign-off of the recovered database
signoff-recovered: recover
	$(SIGNOFF) run signoff/mistley_tme_recovered.toml --out build/signoff/recovered -j $(THREADS) \
	    -D variant=$(RECOVER_VARIANT) -D base_variant=$(FLOW_VARIANT)
