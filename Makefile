# Mistley-TME build and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/mistley_tme.toml
THREADS ?= 8

.PHONY: all cases test-model bench mutants early check-floorplan ci signoff clean

all: place

# Regenerate the bench's cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Self-checks of the reference model, then the committed cases against a fresh generation
test-model:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/gen_cases.py --out build/cases_check
	diff -r -x floorplan_bad tests/cases build/cases_check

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

ci: test-model bench

clean:
	rm -rf build/*
