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

# The same on the change 1 revision of the RTL and bench
.PHONY: bench-eco1 coverage-eco1 mutants-eco1
bench-eco1: eco1-sources
	$(SIGNOFF) run signoff/mistley_tme_eco1.toml --only lock,design,bench --out build/signoff/eco1_bench -j $(THREADS)

coverage-eco1: eco1-sources
	$(SIGNOFF) run signoff/mistley_tme_eco1.toml --only coverage --out build/signoff/eco1_coverage -j $(THREADS)

mutants-eco1: eco1-sources
	$(SIGNOFF) run signoff/mistley_tme_eco1.toml --only mutants --out build/signoff/eco1_mutants -j $(THREADS)

# The same on the grade's RTL, the change 1 revision with the grade's patches
.PHONY: bench-g1250 coverage-g1250 mutants-g1250
bench-g1250: g1250-sources
	$(SIGNOFF) run signoff/mistley_tme_1250.toml --only lock,design,bench --out build/signoff/g1250_bench -j $(THREADS)

coverage-g1250: g1250-sources
	$(SIGNOFF) run signoff/mistley_tme_1250.toml --only coverage --out build/signoff/g1250_coverage -j $(THREADS)

mutants-g1250: g1250-sources
	$(SIGNOFF) run signoff/mistley_tme_1250.toml --only mutants --out build/signoff/g1250_mutants -j $(THREADS)

include flow/flow.mk
include flow/recover.mk
include eco/eco1.mk
include eco/eco2.mk
include flow/grade.mk

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS)

# Floorplan, pin and scan targets on the placed database
check-floorplan: place
	$(FLOORPLAN_CHECK)

# Unconstrained endpoints, constraints that match nothing, illegal cells or macros and loose supplies, in each mode
# CHECK_PLACED_SUFFIX takes the grade's constraints (_1250), CHECK_PLACED_SDC another file for every mode.
CHECK_PLACED_LOGS = $(FLOW_WORK)/logs/asap7/mistley_tme/$(FLOW_VARIANT)
CHECK_PLACED_MODES ?= func shift
CHECK_PLACED_SUFFIX ?=
CHECK_PLACED_STEM ?= check_placed

check-placed: place
	@for mode in $(CHECK_PLACED_MODES); do \
	    echo "check-placed: $$mode mode"; \
	    log=$(CHECK_PLACED_LOGS)/$(CHECK_PLACED_STEM)_$$mode.log; \
	    rm -f $$log; \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=$(CHECK_PLACED_STEM)_$$mode \
	        GATE_ODB=$(PLACED_ODB) \
	        GATE_SDC=$(or $(CHECK_PLACED_SDC),$(FLOW_PROJECT)/constraints/$${mode}$(CHECK_PLACED_SUFFIX).sdc) > /dev/null; \
	    grep '^check_placed: ' $$log; \
	    if grep -E '\[(WARNING|ERROR) STA-[0-9]+\] .* not found\.$$' $$log; then \
	        echo "check-placed: $$mode constraints name objects that do not exist"; exit 1; \
	    fi; \
	    grep -q '^check_placed: all passed' $$log || { echo "check-placed: $$mode failed"; exit 1; }; \
	done

# The stage that builds each variant's final database
variant_stage = $(if $(filter $(FLOW_VARIANT),$(1)),final,$(if $(filter $(RECOVER_VARIANT),$(1)),recover,$(if $(filter $(ECO1_VARIANT),$(1)),eco1,$(if $(filter $(ECO2_VARIANT),$(1)),eco2))))

# Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode and the scan chain order
# ASAP7 has one set of extraction rules, which sign-off uses at both corners, so one SPEF serves SS and FF.
# The hand-off is the eco2 database; VIEWS_VARIANT names another.
VIEWS_VARIANT ?= $(ECO2_VARIANT)
VIEWS_DIR = $(abspath build/views/$(VIEWS_VARIANT))
VIEWS_RESULTS = $(FLOW_WORK)/results/asap7/mistley_tme/$(VIEWS_VARIANT)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_CONFIG ?= $(if $(filter $(ECO2_VARIANT),$(VIEWS_VARIANT)),signoff/mistley_tme_eco2.toml,$(if $(filter $(ECO1_VARIANT),$(VIEWS_VARIANT)),signoff/mistley_tme_eco1.toml,$(CONFIG)))
VIEWS_STAGE = $(call variant_stage,$(VIEWS_VARIANT))

# Build the database first for the variants that make knows; another variant's database must exist
views: $(VIEWS_STAGE)
	@test -f $(VIEWS_RESULTS)/6_final.odb || { echo "views: no final database in $(VIEWS_RESULTS)"; exit 1; }
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_LOGS)
	@for step in slow fast func shift; do \
	    echo "views: $(VIEWS_VARIANT) $$step"; \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/scripts/write_views.tcl RUN_LOG_NAME_STEM=$$step \
	        RESULTS_DIR=$(VIEWS_RESULTS) LOG_DIR=$(VIEWS_LOGS) REPORTS_DIR=$(VIEWS_LOGS) OBJECTS_DIR=$(VIEWS_LOGS) \
	        VIEWS_STEP=$$step VIEWS_DIR=$(VIEWS_DIR) PROJECT_DIR=$(FLOW_PROJECT) \
	        $$(case $$step in slow|fast) echo CORNERS=$$step;; esac) > /dev/null \
	        && grep -q '^write_views: done' $(VIEWS_LOGS)/$$step.log \
	        || { echo "views: $$step failed, see $(VIEWS_LOGS)/$$step.log"; exit 1; }; \
	done
	SCAN_ODB=$(VIEWS_RESULTS)/6_final.odb SCAN_CHAINS_FILE=$(VIEWS_DIR)/mistley_tme_scan_chains.txt \
	    openroad -threads 2 -no_init -no_splash -exit scripts/scan_chains.tcl > $(VIEWS_LOGS)/scan_chains.log 2>&1 \
	    && grep '^scan_chains: ' $(VIEWS_LOGS)/scan_chains.log \
	    || { echo "views: the scan chain order failed, see $(VIEWS_LOGS)/scan_chains.log"; exit 1; }
	install -m 644 $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/mistley_tme.gds
	install -m 644 $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/mistley_tme.spef
	@ls -l $(VIEWS_DIR)
	$(PYTHON) scripts/check_views.py $(VIEWS_DIR) --config $(VIEWS_CONFIG)

# The project's own checks on a final database: reset states, scan shift, Vt mix, clock trees and floorplan
# OWN_VARIANT names the database (default the base); the floorplan is always the base's.
OWN_VARIANT ?= $(FLOW_VARIANT)
OWN_ODB = $(FLOW_WORK)/results/asap7/mistley_tme/$(OWN_VARIANT)/6_final.odb
OPENROAD_SCRIPT = openroad -threads $(THREADS) -no_init -no_splash -exit

# The RTL of the eco1 and eco2 databases is the change 1 revision, which replaces three of the released files
OWN_FOUR_STATE_RTL = $(if $(filter $(ECO1_VARIANT) $(ECO2_VARIANT),$(OWN_VARIANT)),$(foreach file,mistley_tme mtme_axi_regs mtme_picture_control,--replace build/eco1/rtl/$(file).sv))
OWN_STAGE = $(call variant_stage,$(OWN_VARIANT))

own-checks: $(OWN_STAGE)
	@echo "own-checks: $(OWN_VARIANT)"; \
	failed=""; \
	scripts/four_state_sim.sh --out build/four_state/$(OWN_VARIANT) $(OWN_FOUR_STATE_RTL) || failed="$$failed four-state"; \
	SCAN_SIM_DIR=build/scan_sim/$(OWN_VARIANT) scripts/scan_shift_sim.sh $(OWN_ODB) || failed="$$failed scan-shift"; \
	VT_MIX_ODB=$(OWN_ODB) $(OPENROAD_SCRIPT) scripts/vt_mix.tcl || failed="$$failed vt-mix"; \
	for corner in slow fast; do \
	    CLOCK_REPORT_ODB=$(OWN_ODB) CLOCK_REPORT_CORNER=$$corner $(OPENROAD_SCRIPT) scripts/clock_report.tcl \
	        || failed="$$failed clock-$$corner"; \
	done; \
	PLACED_ODB=$(OWN_ODB) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb FLOW_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
	    $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl || failed="$$failed floorplan"; \
	if [ -n "$$failed" ]; then echo "own-checks: $(OWN_VARIANT) FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: $(OWN_VARIANT) all passed"

# Four-state reset simulation of a final database's netlist
# A miss on a released database that the four-state-netlist row of signoff/pending names before its colon is
# reported as open and does not stop make signoff. On eco2, or with FOUR_STATE_STRICT=1, every miss fails.
FOUR_STATE_OPEN = $(shell sed -n 's/^four-state-netlist \+\([^:]*\):.*/\1/p' signoff/pending 2>/dev/null)
FOUR_STATE_STRICT ?= $(if $(filter $(ECO2_VARIANT),$(OWN_VARIANT)),1,0)

.PHONY: four-state-netlist
four-state-netlist: $(OWN_STAGE)
	@scripts/four_state_sim.sh --out build/four_state/netlist_$(OWN_VARIANT) --netlist $(OWN_ODB) \
	    || { if [ "$(FOUR_STATE_STRICT)" != 1 ] && echo "$(FOUR_STATE_OPEN)" | grep -qw -- "$(OWN_VARIANT)"; then \
	            echo "four-state-netlist: $(OWN_VARIANT) OPEN, listed in signoff/pending"; \
	        else \
	            echo "four-state-netlist: $(OWN_VARIANT) FAIL"; exit 1; \
	        fi; }

# Everything from a clean checkout: the base, recovered, eco1 and eco2 databases and the grade's g1250 and
# g1250_recovered, the placed-design gate on both placed databases, the GDS and views, the Vt reports, the own
# checks on each, and the full sign-off of the five configurations (SIGNOFF_ARGS=--record renews runs/signoff.csv)
# The flow stages run one at a time at THREADS threads, 8 as released, so that the released databases rebuild
# exactly. The five sign-offs run side by side at SIGNOFF_JOBS jobs each, 15 in all, within the machine's 15 cores.
RECOVER_CONFIG := signoff/mistley_tme_recovered.toml
ECO1_CONFIG := signoff/mistley_tme_eco1.toml
ECO2_CONFIG := signoff/mistley_tme_eco2.toml
G1250_CONFIG := signoff/mistley_tme_1250.toml
SIGNOFF_JOBS ?= 3
SIGNOFF_ARGS ?=

signoff: final recover eco1 eco2 g1250-recover
	@mkdir -p build/signoff; \
	status=0; \
	$(MAKE) --no-print-directory check-placed || status=1; \
	$(MAKE) --no-print-directory g1250-check-placed || status=1; \
	$(MAKE) --no-print-directory views VIEWS_VARIANT=$(FLOW_VARIANT) || status=1; \
	$(MAKE) --no-print-directory views VIEWS_VARIANT=$(RECOVER_VARIANT) VIEWS_CONFIG=$(RECOVER_CONFIG) || status=1; \
	$(MAKE) --no-print-directory views VIEWS_VARIANT=$(ECO1_VARIANT) VIEWS_CONFIG=$(ECO1_CONFIG) || status=1; \
	$(MAKE) --no-print-directory views VIEWS_VARIANT=$(ECO2_VARIANT) VIEWS_CONFIG=$(ECO2_CONFIG) || status=1; \
	$(MAKE) --no-print-directory vt-mix-reports || status=1; \
	$(MAKE) --no-print-directory scan-view-bad-test || status=1; \
	$(MAKE) --no-print-directory g1250-views G1250_OWN=$(G1250_RECOVERED_VARIANT) || status=1; \
	$(MAKE) --no-print-directory g1250-vt-mix-reports || status=1; \
	for variant in $(G1250_VARIANT) $(G1250_RECOVERED_VARIANT); do \
	    $(MAKE) --no-print-directory g1250-own-checks G1250_OWN=$$variant || status=1; \
	    $(MAKE) --no-print-directory g1250-four-state-netlist G1250_OWN=$$variant || status=1; \
	done; \
	for variant in $(FLOW_VARIANT) $(RECOVER_VARIANT) $(ECO1_VARIANT) $(ECO2_VARIANT); do \
	    $(MAKE) --no-print-directory own-checks OWN_VARIANT=$$variant || status=1; \
	    $(MAKE) --no-print-directory four-state-netlist OWN_VARIANT=$$variant || status=1; \
	done; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    -D variant=$(FLOW_VARIANT) > build/signoff/full.log 2>&1 & base=$$!; \
	$(SIGNOFF) run $(RECOVER_CONFIG) --out build/signoff/recovered -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    -D variant=$(RECOVER_VARIANT) -D base_variant=$(FLOW_VARIANT) > build/signoff/recovered.log 2>&1 & recovered=$$!; \
	$(SIGNOFF) run $(ECO1_CONFIG) --out build/signoff/eco1 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    -D variant=$(ECO1_VARIANT) -D start_variant=$(RECOVER_VARIANT) > build/signoff/eco1.log 2>&1 & eco1=$$!; \
	$(SIGNOFF) run $(ECO2_CONFIG) --out build/signoff/eco2 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    -D variant=$(ECO2_VARIANT) -D start_variant=$(ECO1_VARIANT) > build/signoff/eco2.log 2>&1 & eco2=$$!; \
	$(SIGNOFF) run $(G1250_CONFIG) --out build/signoff/g1250 -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    -D variant=$(G1250_RECOVERED_VARIANT) > build/signoff/g1250.log 2>&1 & grade=$$!; \
	wait $$base || status=1; \
	wait $$recovered || status=1; \
	wait $$eco1 || status=1; \
	wait $$eco2 || status=1; \
	wait $$grade || status=1; \
	tail -n 3 build/signoff/full.log build/signoff/recovered.log build/signoff/eco1.log build/signoff/eco2.log \
	    build/signoff/g1250.log; \
	if [ $$status != 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: the five configurations and the own checks passed"

# CI runs two lanes side by side, each a make of its own with its own log: the RTL checks, and the flow to placement
# with the placed-design checks. They share no output. Each lane runs its targets in order; ci fails if either fails.
CI_RTL ?= test-model listed-miss-test bench coverage mutants bench-eco1 coverage-eco1 mutants-eco1 bench-g1250
CI_FLOW ?= check-floorplan check-placed check-placed-shift-bad-test early
.PHONY: ci-rtl ci-flow
ci-rtl: $(CI_RTL)
ci-flow: $(CI_FLOW)

ci:
	@mkdir -p build; rm -f build/ci_rtl.log build/ci_flow.log build/ci_rtl.rc build/ci_flow.rc; start=$$(date +%s); \
	( $(MAKE) --no-print-directory ci-flow > build/ci_flow.log 2>&1; echo $$? > build/ci_flow.rc ) & flow=$$!; \
	( $(MAKE) --no-print-directory ci-rtl > build/ci_rtl.log 2>&1; echo $$? > build/ci_rtl.rc ) & rtl=$$!; \
	wait $$flow $$rtl; status=0; \
	for lane in rtl flow; do \
	    echo "ci: ==== lane $$lane (build/ci_$$lane.log) ===="; cat build/ci_$$lane.log; \
	    rc=$$(cat build/ci_$$lane.rc 2>/dev/null || echo missing); \
	    if [ "$$rc" != 0 ]; then echo "ci: lane $$lane FAILED (exit status $$rc)"; status=1; fi; \
	done; \
	echo "ci: both lanes ended after $$(( $$(date +%s) - start )) s"; \
	if [ $$status != 0 ]; then echo "ci: FAIL"; exit 1; fi; echo "ci: PASS"

clean:
	rm -rf build/*

# The filter that reports a listed clock report miss as open must excuse the listed lead miss alone: it must refuse
# a second SRAM's lead miss, an input hold miss, a report that stopped early and a database that the row does not name
.PHONY: listed-miss-test
listed-miss-test:
	@set -e; run() { $(PYTHON) scripts/listed_miss.py clock-report-g1250 $$1 tests/$$2 --pending tests/listed_miss_pending.txt; }; \
	run g1250_recovered clock_report_listed.log; \
	for case in "g1250_recovered clock_report_unlisted.log" "g1250_recovered clock_report_hold.log" \
	        "g1250_recovered clock_report_stopped.log" "g1250_other clock_report_listed.log"; do \
	    if run $$case; then echo "listed-miss-test: FAIL, excused $$case"; exit 1; fi; \
	done; \
	echo "listed-miss-test: PASS"

# Scan shift simulation on eco2 against a chain view with one register's sense flipped, which must fail on that cell
.PHONY: scan-view-bad-test
scan-view-bad-test:
	@echo "scan-view-bad-test: the register check must fail on chain 4 position 385 alone"; \
	status=0; \
	SCAN_VIEW=tests/scan_view_bad_sense.txt SCAN_SIM_DIR=build/scan_sim/bad_sense \
	    scripts/scan_shift_sim.sh $(ECO2_RESULTS)/6_final.odb || status=$$?; \
	log=build/scan_sim/bad_sense/scan_shift.log; \
	if [ $$status = 1 ] && grep -q '^scan_shift: 8 passed, 0 failed$$' $$log \
	    && grep -qF 'view mismatch: chain 4 position 385 u_fallback_scaler.multiplicand[11]$$_SDFFCE_PN1P_ ' $$log \
	    && grep -qE '^scan_shift: view: [0-9]+ compared, 1 mismatched, 0 not checked: FAIL$$' $$log; then \
	    echo "scan-view-bad-test: PASS, the simulation failed on the flipped sense"; \
	else \
	    echo "scan-view-bad-test: FAIL, the simulation did not fail on the flipped sense alone"; \
	    exit 1; \
	fi

# The placed design gate on shift constraints that hold the scan_en port at 1, which stops the clock at every clock
# gate: check_setup must fail on the untimed paths from the registers behind the gates, at least 4,000 endpoints
.PHONY: check-placed-shift-bad-test
check-placed-shift-bad-test: place
	@echo "check-placed-shift-bad-test: the gate must fail on the endpoints behind the clock gates"; \
	log=$(CHECK_PLACED_LOGS)/check_placed_bad_shift.log; \
	if $(MAKE) --no-print-directory check-placed CHECK_PLACED_MODES=shift CHECK_PLACED_STEM=check_placed_bad \
	        CHECK_PLACED_SDC=$(FLOW_PROJECT)/tests/shift_port_case.sdc \
	        GATE_REAL_SDC=$(FLOW_PROJECT)/constraints/shift.sdc > /dev/null 2>&1; then \
	    echo "check-placed-shift-bad-test: FAIL, the gate passed"; exit 1; \
	fi; \
	unconstrained=$$(sed -n 's/^Warning: There are \([0-9]*\) unconstrained endpoints\.$$/\1/p' $$log); \
	echo "check-placed-shift-bad-test: $${unconstrained:-no} unconstrained endpoints reported"; \
	if grep -q '^check_placed: FAIL timing_setup' $$log && [ "$${unconstrained:-0}" -ge 4000 ]; then \
	    echo "check-placed-shift-bad-test: PASS, the gate failed on the untimed endpoints"; \
	else \
	    echo "check-placed-shift-bad-test: FAIL, see $$log"; exit 1; \
	fi
