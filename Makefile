# Mistley-TME build and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/mistley_tme.toml
THREADS ?= 8
NUM_CORES ?= $(THREADS)

.PHONY: all cases test-model bench coverage mutants early check-floorplan check-placed views four-state own-checks ci signoff clean

all: final

# Regenerate the bench's cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Self-checks of the reference model, then the committed cases against a fresh generation
test-model:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/gen_cases.py --out build/cases_check
	diff -r -x floorplan_bad -x placed_bad -x views_bad -x vt_mix_bad tests/cases build/cases_check

# Lock, design description and the self-checking bench
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

# No control output unknown after reset, in a four-state simulation
four-state:
	scripts/four_state_sim.sh

# Line and branch coverage over every bench run
coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage -j $(THREADS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)

include flow/flow.mk
include flow/recover.mk

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS)

# Floorplan, pin and scan targets on the placed database
check-floorplan: place
	$(FLOORPLAN_CHECK)

# Unconstrained endpoints, constraints that match nothing, illegal cells or macros and loose supplies, in each mode
CHECK_PLACED_LOGS = $(FLOW_WORK)/logs/asap7/mistley_tme/$(FLOW_VARIANT)

check-placed: place
	@for mode in func shift; do \
	    echo "check-placed: $$mode mode"; \
	    log=$(CHECK_PLACED_LOGS)/check_placed_$$mode.log; \
	    rm -f $$log; \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode \
	        GATE_ODB=$(PLACED_ODB) GATE_SDC=$(or $(CHECK_PLACED_SDC),$(FLOW_PROJECT)/constraints/$$mode.sdc) > /dev/null; \
	    grep '^check_placed: ' $$log; \
	    if grep -E '\[(WARNING|ERROR) STA-[0-9]+\] .* not found\.$$' $$log; then \
	        echo "check-placed: $$mode constraints name objects that do not exist"; exit 1; \
	    fi; \
	    grep -q '^check_placed: all passed' $$log || { echo "check-placed: $$mode failed"; exit 1; }; \
	done

# Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode
VIEWS_DIR = $(abspath build/views)

views: final
	@mkdir -p $(VIEWS_DIR)
	@for step in slow fast func shift; do \
	    echo "views: $$step"; \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$$step \
	        VIEWS_STEP=$$step VIEWS_DIR=$(VIEWS_DIR) PROJECT_DIR=$(FLOW_PROJECT) \
	        $$(case $$step in slow|fast) echo CORNERS=$$step;; esac) > /dev/null \
	        && grep -q '^write_views: done' $(CHECK_PLACED_LOGS)/views_$$step.log \
	        || { echo "views: $$step failed, see $(CHECK_PLACED_LOGS)/views_$$step.log"; exit 1; }; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/mistley_tme.gds
	@ls $(VIEWS_DIR)

# The project's own checks on the final database: reset states, scan shift, Vt mix, clock trees and floorplan
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
OPENROAD_SCRIPT = openroad -threads $(THREADS) -no_init -no_splash -exit

own-checks: final
	@failed=""; \
	scripts/four_state_sim.sh || failed="$$failed four-state"; \
	scripts/scan_shift_sim.sh $(FINAL_ODB) || failed="$$failed scan-shift"; \
	VT_MIX_ODB=$(FINAL_ODB) $(OPENROAD_SCRIPT) scripts/vt_mix.tcl || failed="$$failed vt-mix"; \
	for corner in slow fast; do \
	    CLOCK_REPORT_ODB=$(FINAL_ODB) CLOCK_REPORT_CORNER=$$corner $(OPENROAD_SCRIPT) scripts/clock_report.tcl \
	        || failed="$$failed clock-$$corner"; \
	done; \
	PLACED_ODB=$(FINAL_ODB) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb FLOW_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	    $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl || failed="$$failed floorplan"; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"

# Everything from a clean checkout to GDS, the hand-off views, the own checks and the full sign-off run
signoff: final views
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full -j $(THREADS) || status=1; \
	exit $$status

ci: test-model bench coverage mutants check-floorplan check-placed early

clean:
	rm -rf build/*
