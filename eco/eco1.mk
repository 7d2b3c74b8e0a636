# Change 1: STATUS.start_ignored as an ECO on the recovered database
#
# The released RTL and benches stay as they are. make applies the patches in eco/ to copies in
# build/eco1, which the eco1 configuration's design file (eco/design.json) names.

ECO1_SOURCES = $(FLOW_PROJECT)/build/eco1

.PHONY: eco1-sources

# Copy the RTL and benches and apply the change's patches
eco1-sources:
	@rm -rf $(ECO1_SOURCES).new
	@mkdir -p $(ECO1_SOURCES).new
	@cp -r $(FLOW_PROJECT)/rtl $(FLOW_PROJECT)/tb $(ECO1_SOURCES).new/
	@for patch in $(sort $(wildcard $(FLOW_PROJECT)/eco/*.patch)); do \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(ECO1_SOURCES).new < $$patch \
	        || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb
	@mkdir -p $(ECO1_SOURCES)
	@mv $(ECO1_SOURCES).new/rtl $(ECO1_SOURCES).new/tb $(ECO1_SOURCES)/
	@rm -rf $(ECO1_SOURCES).new
	@echo "eco1: sources in $(ECO1_SOURCES)"

# Synthesize the ECO revision with the flow's own settings, as variant eco1
# Its netlist is what sign-off proves the eco1 database equivalent to.
ECO1_VARIANT ?= eco1

.PHONY: eco1-synth

eco1-synth: eco1-sources
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(ECO1_VARIANT) RTL_FILES="$$(echo $(ECO1_SOURCES)/rtl/*.sv)"

# Apply the patch to the recovered database, route the changed nets and stream the result, as variant eco1
# Like the flow stages, it reruns only when the content of its inputs changes. First it sees the script refuse a
# patch that names a missing net.
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/mistley_tme/$(ECO1_VARIANT)
ECO1_LOGS = $(FLOW_WORK)/logs/asap7/mistley_tme/$(ECO1_VARIANT)
ECO1_STAMPS = $(FLOW_WORK)/stamps/$(ECO1_VARIANT)
ECO1_PATCH = $(FLOW_PROJECT)/eco/eco1_patch.v
ECO1_BAD_PATCH = $(FLOW_PROJECT)/tests/eco1_bad_patch.v
ECO1_INPUTS = $(addprefix $(RECOVER_RESULTS)/,6_final.odb 6_final.spef 6_final.sdc) $(ECO1_STAMPS)/synth.done \
    $(FLOW_PROJECT)/eco/eco1.tcl $(FLOW_PROJECT)/eco/eco_common.tcl $(ECO1_PATCH) $(ECO1_BAD_PATCH) \
    $(FLOW_PROJECT)/constraints/func.sdc
ECO1_RUN = openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(FLOW_PROJECT)/eco/eco1.tcl

ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) \
    WORK_HOME=$(FLOW_WORK) \
    FLOW_VARIANT=$(ECO1_VARIANT) \
    NUM_CORES=$(NUM_CORES) \
    VERILOG_FILES="$(RTL_FILES)" \
    DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    ADDITIONAL_LEFS="$(RECOVER_LEFS)" \
    ADDITIONAL_GDS="$(RECOVER_GDS)"

.PHONY: eco1

$(ECO1_STAMPS)/eco1.digest: recover eco1-synth flow-force
	$(call flow_digest,$@,$(ECO1_INPUTS),true)

$(ECO1_STAMPS)/eco1.done: $(ECO1_STAMPS)/eco1.digest
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	rm -f $(addprefix $(ECO1_RESULTS)/,6_final.odb 6_final.def 6_final.spef 6_final.gds 6_1_merged.gds)
	@if ECO_START_ODB=$(RECOVER_RESULTS)/6_final.odb ECO_PATCH=$(ECO1_BAD_PATCH) ECO_OUT_DIR=$(ECO1_RESULTS) \
	    $(ECO1_RUN) > $(ECO1_LOGS)/eco1_bad_patch.log 2>&1; then \
	    echo "eco1: the script took the bad patch $(ECO1_BAD_PATCH)"; exit 1; \
	fi; \
	grep '^eco1: ' $(ECO1_LOGS)/eco1_bad_patch.log | tail -n 3; \
	grep -q 'nothing was changed$$' $(ECO1_LOGS)/eco1_bad_patch.log \
	    || { echo "eco1: the bad patch failed for another reason"; exit 1; }
	cp $(RECOVER_RESULTS)/6_final.sdc $(ECO1_RESULTS)/
	set -o pipefail; ECO_START_ODB=$(RECOVER_RESULTS)/6_final.odb ECO_START_SPEF=$(RECOVER_RESULTS)/6_final.spef \
	    ECO_PATCH=$(ECO1_PATCH) ECO_OUT_DIR=$(ECO1_RESULTS) \
	    $(ECO1_RUN) 2>&1 | tee $(ECO1_LOGS)/eco1.log | grep --line-buffered '^eco1: '
	$(ECO1_ORFS) do-gds
	cp $< $@

eco1: $(ECO1_STAMPS)/eco1.done
