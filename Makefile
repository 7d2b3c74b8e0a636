# Mistley-TME build and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/mistley_tme.toml
THREADS ?= 8

.PHONY: all cases test-model bench mutants early check-floorplan check-placed ci signoff clean

all: place

# Regenerate the bench's cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Self-checks of the reference model, then the committed cases against a fresh generation
test-model:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/gen_cases.py --out build/cases_check
	diff -r -x floorplan_bad -x placed_bad tests/cases build/cases_check

# Lock, design description and the self-checking bench
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(THREADS)

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants -j $(THREADS)

include flow/flow.mk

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

ci: test-model bench

clean:
	rm -rf build/*
