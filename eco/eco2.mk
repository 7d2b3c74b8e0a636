# Change 2: known scan outputs after reset, as a metal-only ECO on the eco1 database
#
# The RTL is the change 1 revision, so the eco1 netlist stays the reference for equivalence.

ECO2_VARIANT ?= eco2
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/mistley_tme/$(ECO2_VARIANT)
ECO2_LOGS = $(FLOW_WORK)/logs/asap7/mistley_tme/$(ECO2_VARIANT)
ECO2_STAMPS = $(FLOW_WORK)/stamps/$(ECO2_VARIANT)
ECO2_BAD_PICK = $(FLOW_PROJECT)/tests/eco2_bad_pick.txt
ECO2_INPUTS = $(addprefix $(ECO1_RESULTS)/,6_final.odb 6_final.spef 6_final.sdc) \
    $(FLOW_PROJECT)/eco/eco1.tcl $(FLOW_PROJECT)/eco/eco2.tcl $(FLOW_PROJECT)/eco/eco_common.tcl $(ECO2_BAD_PICK) \
    $(FLOW_PROJECT)/constraints/func.sdc
ECO2_RUN = openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(FLOW_PROJECT)/eco/eco2.tcl
ECO2_TRIES = 4

ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) \
    WORK_HOME=$(FLOW_WORK) \
    FLOW_VARIANT=$(ECO2_VARIANT) \
    NUM_CORES=$(NUM_CORES) \
    VERILOG_FILES="$(RTL_FILES)" \
    DONT_USE_CELLS="$(FLOW_DONT_USE)" \
    ADDITIONAL_LEFS="$(RECOVER_LEFS)" \
    ADDITIONAL_GDS="$(RECOVER_GDS)"

.PHONY: eco2

$(ECO2_STAMPS)/eco2.digest: eco1 flow-force
	$(call flow_digest,$@,$(ECO2_INPUTS),true)

# Move the registers on the eco1 database, route the changed nets and stream the result
# First it sees the script refuse registers that it must not take. A register that misses its margins after the
# route is left out and the stage runs again, up to ECO2_TRIES times.
$(ECO2_STAMPS)/eco2.done: $(ECO2_STAMPS)/eco2.digest
	@mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	rm -f $(addprefix $(ECO2_RESULTS)/,6_final.odb 6_final.def 6_final.spef 6_final.gds 6_1_merged.gds)
	@if ECO_START_ODB=$(ECO1_RESULTS)/6_final.odb ECO_PICK=$(ECO2_BAD_PICK) ECO_OUT_DIR=$(ECO2_RESULTS) \
	    $(ECO2_RUN) > $(ECO2_LOGS)/eco2_bad_pick.log 2>&1; then \
	    echo "eco2: the script took the bad registers in $(ECO2_BAD_PICK)"; exit 1; \
	fi; \
	grep '^eco2: ' $(ECO2_LOGS)/eco2_bad_pick.log | tail -n 7; \
	grep -q 'nothing was changed$$' $(ECO2_LOGS)/eco2_bad_pick.log \
	    || { echo "eco2: the bad registers failed for another reason"; exit 1; }
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/
	@set -o pipefail; excluded=""; \
	for try in $$(seq $(ECO2_TRIES)); do \
	    ECO_START_ODB=$(ECO1_RESULTS)/6_final.odb ECO_START_SPEF=$(ECO1_RESULTS)/6_final.spef \
	        ECO_EXCLUDE="$$excluded" ECO_OUT_DIR=$(ECO2_RESULTS) \
	        $(ECO2_RUN) 2>&1 | tee $(ECO2_LOGS)/eco2.log | grep --line-buffered '^eco2: ' && exit 0; \
	    retry=$$(sed -n 's/^eco2: RETRY //p' $(ECO2_LOGS)/eco2.log); \
	    [ -n "$$retry" ] || exit 1; \
	    excluded="$$excluded $$retry"; \
	    cp $(ECO2_LOGS)/eco2.log $(ECO2_LOGS)/eco2_try$$try.log; \
	done; \
	echo "eco2: no registers pass after $(ECO2_TRIES) tries"; exit 1
	$(ECO2_ORFS) do-gds
	cp $< $@

eco2: $(ECO2_STAMPS)/eco2.done
