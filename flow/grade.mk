# The 1.25 GHz grade: the change 1 revision placed and routed anew at 800 ps in the released outline
#
# make g1250-sources copies the change 1 revision (build/eco1/rtl) to build/g1250/rtl and applies the grade's RTL
# patches (g1250/*.patch) to the copy. The grade's stages are the flow's own, run as variant g1250 with the grade's
# settings (flow/config_1250.mk) and constraints (constraints/func_1250.sdc); each reruns only when the content of
# its inputs changes.

G1250_VARIANT ?= g1250
G1250_SOURCES = $(FLOW_PROJECT)/build/g1250
G1250_SCRIPTS = $(FLOW_PROJECT)/flow/g1250
G1250_FLOW = $(MAKE) --no-print-directory FLOW_VARIANT=$(G1250_VARIANT) \
    FLOW_CONFIG=$(FLOW_PROJECT)/flow/config_1250.mk FLOW_SDC=$(FLOW_PROJECT)/constraints/func_1250.sdc \
    RTL_FILES="$$(echo $(G1250_SOURCES)/rtl/*.sv)" \
    GRADE_SYNTH_INPUTS="$(sort $(wildcard $(FLOW_PROJECT)/g1250/*.patch))" \
    GRADE_FLOORPLAN_INPUTS="$(G1250_SCRIPTS)/outline.tcl" \
    GRADE_PLACE_INPUTS="$(wildcard $(G1250_SCRIPTS)/place_*.tcl)" \
    GRADE_CTS_INPUTS="$(wildcard $(G1250_SCRIPTS)/cts_*.tcl)" \
    GRADE_ROUTE_INPUTS="$(wildcard $(G1250_SCRIPTS)/route_*.tcl)" \
    GRADE_FINAL_INPUTS="$(wildcard $(G1250_SCRIPTS)/final_*.tcl)" \
    FINAL_ECO_SCRIPT=$(G1250_SCRIPTS)/final_vt_eco.tcl

.PHONY: g1250-sources g1250-synth g1250-place g1250-cts g1250-route g1250

# Copy the change 1 revision and apply the grade's patches
g1250-sources: eco1-sources
	@rm -rf $(G1250_SOURCES).new
	@mkdir -p $(G1250_SOURCES).new
	@cp -r $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb $(G1250_SOURCES).new/
	@for patch in $(sort $(wildcard $(FLOW_PROJECT)/g1250/*.patch)); do \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(G1250_SOURCES).new < $$patch \
	        || { echo "g1250: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(G1250_SOURCES)/rtl $(G1250_SOURCES)/tb
	@mkdir -p $(G1250_SOURCES)
	@mv $(G1250_SOURCES).new/rtl $(G1250_SOURCES).new/tb $(G1250_SOURCES)/
	@rm -rf $(G1250_SOURCES).new
	@echo "g1250: sources in $(G1250_SOURCES)"

g1250-synth: g1250-sources
	$(G1250_FLOW) synth
g1250-place: g1250-sources
	$(G1250_FLOW) place
g1250-cts: g1250-sources
	$(G1250_FLOW) cts
g1250-route: g1250-sources
	$(G1250_FLOW) route
g1250: g1250-sources
	$(G1250_FLOW) final

# Path classes, port slacks and worst paths of a stage's database at SS: make g1250-classes CLASSES_STAGE=3_place
CLASSES_STAGE ?= 3_place
G1250_RESULTS = $(FLOW_WORK)/results/asap7/mistley_tme/$(G1250_VARIANT)
G1250_LOGS = $(FLOW_WORK)/logs/asap7/mistley_tme/$(G1250_VARIANT)

.PHONY: g1250-classes
g1250-classes:
	@test -f $(G1250_RESULTS)/$(CLASSES_STAGE).odb || { echo "g1250-classes: no $(CLASSES_STAGE).odb"; exit 1; }
	$(ORFS) FLOW_VARIANT=$(G1250_VARIANT) FLOW_CONFIG=$(FLOW_PROJECT)/flow/config_1250.mk \
	    DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config_1250.mk run \
	    RUN_SCRIPT=$(FLOW_PROJECT)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=path_classes_$(CLASSES_STAGE) \
	    CLASSES_ODB=$(G1250_RESULTS)/$(CLASSES_STAGE).odb CLASSES_SDC=$(FLOW_PROJECT)/constraints/func_1250.sdc \
	    CLASSES_PROPAGATED=$(if $(filter 3_% 2_%,$(CLASSES_STAGE)),0,1) CLASSES_SPEF=$(CLASSES_SPEF) > /dev/null
	@grep '^path_classes: ' $(G1250_LOGS)/path_classes_$(CLASSES_STAGE).log

# Leakage recovery of the grade, as variant g1250_recovered
G1250_RECOVERED_VARIANT ?= g1250_recovered
G1250_SETTINGS = FLOW_VARIANT=$(G1250_VARIANT) FLOW_CONFIG=$(FLOW_PROJECT)/flow/config_1250.mk \
    FLOW_SDC=$(FLOW_PROJECT)/constraints/func_1250.sdc RTL_FILES="$$(echo $(G1250_SOURCES)/rtl/*.sv)"

.PHONY: g1250-recover
g1250-recover: g1250
	SDC_SUFFIX=_1250 $(MAKE) --no-print-directory recover $(G1250_SETTINGS) \
	    RECOVER_VARIANT=$(G1250_RECOVERED_VARIANT) RECOVER_BASE=

# Hand-off views, Vt-mix reports, own checks and four-state netlist simulation of the grade's databases
# G1250_OWN names the database (default the recovered one). A clock report whose only failures are SRAM leads that
# the clock-report-g1250 row of signoff/pending names for this database is reported as open and does not stop
# make signoff; any other failure of it fails (scripts/listed_miss.py, tested by make listed-miss-test).
G1250_OWN ?= $(G1250_RECOVERED_VARIANT)
G1250_OWN_ODB = $(FLOW_WORK)/results/asap7/mistley_tme/$(G1250_OWN)/6_final.odb
G1250_FOUR_STATE_RTL = $(foreach file,$(wildcard $(G1250_SOURCES)/rtl/*.sv),--replace $(file))

.PHONY: g1250-views g1250-vt-mix-reports g1250-own-checks g1250-four-state-netlist
g1250-views:
	SDC_SUFFIX=_1250 $(MAKE) --no-print-directory views $(G1250_SETTINGS) VIEWS_VARIANT=$(G1250_OWN) \
	    VIEWS_CONFIG=signoff/mistley_tme_1250.toml

g1250-vt-mix-reports:
	$(call vt_mix_report,g1250,$(FLOW_WORK)/results/asap7/mistley_tme/$(G1250_VARIANT)/6_final.odb)
	$(call vt_mix_report,g1250_recovered,$(FLOW_WORK)/results/asap7/mistley_tme/$(G1250_RECOVERED_VARIANT)/6_final.odb)

g1250-own-checks: g1250-sources
	@echo "own-checks: $(G1250_OWN)"; \
	failed=""; \
	scripts/four_state_sim.sh --out build/four_state/$(G1250_OWN) $(G1250_FOUR_STATE_RTL) || failed="$$failed four-state"; \
	SCAN_SIM_DIR=build/scan_sim/$(G1250_OWN) scripts/scan_shift_sim.sh $(G1250_OWN_ODB) || failed="$$failed scan-shift"; \
	VT_MIX_ODB=$(G1250_OWN_ODB) $(OPENROAD_SCRIPT) scripts/vt_mix.tcl || failed="$$failed vt-mix"; \
	mkdir -p build/clock_report; \
	for corner in slow fast; do \
	    log=build/clock_report/$(G1250_OWN)_$$corner.log; \
	    SDC_SUFFIX=_1250 CLOCK_REPORT_ODB=$(G1250_OWN_ODB) CLOCK_REPORT_CORNER=$$corner $(OPENROAD_SCRIPT) \
	        scripts/clock_report.tcl > $$log 2>&1; status=$$?; cat $$log; \
	    if [ $$status != 0 ]; then \
	        if $(PYTHON) scripts/listed_miss.py clock-report-g1250 $(G1250_OWN) $$log; then \
	            echo "own-checks: clock-$$corner OPEN, listed in signoff/pending"; \
	        else \
	            failed="$$failed clock-$$corner"; \
	        fi; \
	    fi; \
	done; \
	PLACED_ODB=$(G1250_OWN_ODB) FLOORPLAN_ODB=$(G1250_RESULTS)/2_floorplan.odb \
	    FLOW_CONFIG=$(FLOW_PROJECT)/flow/config.mk $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl \
	    || failed="$$failed floorplan"; \
	if [ -n "$$failed" ]; then echo "own-checks: $(G1250_OWN) FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: $(G1250_OWN) all passed"

g1250-four-state-netlist:
	scripts/four_state_sim.sh --out build/four_state/netlist_$(G1250_OWN) --netlist $(G1250_OWN_ODB)

# Sign-off of the grade's recovered database, or of the one before recovery (G1250_JUDGED=g1250)
G1250_JUDGED ?= $(G1250_RECOVERED_VARIANT)
.PHONY: g1250-signoff
g1250-signoff:
	@mkdir -p build/signoff
	$(SIGNOFF) run signoff/mistley_tme_1250.toml --out build/signoff/$(G1250_JUDGED) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    -D variant=$(G1250_JUDGED) > build/signoff/$(G1250_JUDGED).log 2>&1; status=$$?; \
	tail -n 3 build/signoff/$(G1250_JUDGED).log; exit $$status

# Constraints and taps of the grade on its placed database, outside CI (synthesis and placement of the grade would
# take CI past its 20 minutes)
.PHONY: g1250-early
g1250-early: g1250-place
	$(SIGNOFF) run $(G1250_CONFIG) --early $(G1250_RESULTS)/3_place.odb -j $(THREADS)

# The placed design gate on the grade's placed database, in both modes with the grade's constraints
.PHONY: g1250-check-placed
g1250-check-placed: g1250-place
	$(G1250_FLOW) check-placed CHECK_PLACED_SUFFIX=_1250
