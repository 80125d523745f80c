# Whole sign-off of the block

.PHONY: worst-paths signoff signoff-record signoff-scripts measure-targets test-measure-targets test-rebank-record test-path-groups

# sign-off levels: one layout at two grades
LEVELS := $(DESIGN) $(DESIGN)_125

# rebuild every view, run the sign-off command on each level in turn, whose record check compares
# the run's figures with the committed runs/signoff.csv, then the project's own scripts, and fail
# at the end if any of them failed
# The scripts' line holds nothing else, since make -n runs every line that names $(MAKE).
signoff: layout handoff
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/failed; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || echo "sign-off run of $$level" >> $(SIGNOFF_OUT)/failed; \
	done
	@$(MAKE) signoff-scripts || { mkdir -p $(SIGNOFF_OUT); echo "make signoff-scripts" >> $(SIGNOFF_OUT)/failed; }
	@if [ -s $(SIGNOFF_OUT)/failed ]; then \
	  echo "signoff: failed: $$(paste -s -d, $(SIGNOFF_OUT)/failed)"; exit 1; \
	fi

# renew runs/signoff.csv after a change that moves the figures, then commit it
signoff-record: layout handoff
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --record --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	exit $$status

# the checks that the command does not make
signoff-scripts: layout handoff
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_STEM).v
	$(MAKE) xcheck XCHECK_NETLIST=$(FINAL_STEM).v
	$(MAKE) equivalence EQUIVALENCE_STAGE=11_spare
	tclsh scripts/check_withdrawn_macro.tcl $(NETLIST) $(FINAL_STEM).v $(FINAL_STEM).def $(FINAL_STEM).gds $(HANDOFF_DIR)
	DEF=$(FINAL_STEM).def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	$(MAKE) test-floorplan-spares
	$(MAKE) measure-targets
	$(MAKE) check-timing-model
	$(MAKE) test-timing-model
	$(MAKE) check-handoff-sdc
	$(MAKE) test-handoff-sdc
	$(MAKE) check-abstract
	$(MAKE) test-abstract
	$(MAKE) abstract-trial
	$(MAKE) test-abstract-trial
	$(MAKE) check-port-arcs
	$(MAKE) test-port-arcs
	$(MAKE) check-feed-points
	$(MAKE) test-feed-points
	$(MAKE) identity
	$(MAKE) test-identity
	$(MAKE) reset-start
	$(MAKE) test-reset-start
	$(MAKE) check-reset-domains
	$(MAKE) test-reset-domains
	$(MAKE) power-split POWER_RUN=$(SIGNOFF_OUT)/$(DESIGN)
	$(MAKE) power-split POWER_RUN=$(SIGNOFF_OUT)/$(DESIGN)_125 POWER_SPLIT_NAME=power_split_125
	$(MAKE) test-power-split
	$(MAKE) ir-sensitivity
	$(MAKE) test-ir-sensitivity
	$(MAKE) test-path-groups
	$(MAKE) power-1080p60

measure-targets: $(LAYOUT_DIR)/2_scan.def $(FINAL_STEM).def $(REPORTS)/11_final_summary.rpt $(REPORTS)/fetch_paths.rpt
	python3 scripts/measure_targets.py $(LAYOUT_DIR)/2_scan.def $(FINAL_STEM).def $(REPORTS) $(REPORTS)/targets.rpt

# the measurement must fail on a missing report and on negative fetch slack
test-measure-targets: $(LAYOUT_DIR)/2_scan.def
	@if python3 scripts/measure_targets.py $(LAYOUT_DIR)/2_scan.def $(LAYOUT_DIR)/2_scan.def tests/cases/targets_bad \
	    $(BUILD)/targets_bad.rpt > /dev/null; then \
	  echo "test-measure-targets: the measurement passed a bad input"; exit 1; \
	else echo "test-measure-targets: the measurement failed as it must"; fi

# the rebank record must fail on a fetch path report with a stage missing and on a hand-off folder
# whose netlist holds the withdrawn macro, each for its own reason
REBANK_BAD = python3 scripts/rebank_record.py --package rtl/blr_pkg.sv --def $(LAYOUT_DIR)/4_global_place.def \
  --output $(BUILD)/rebank_bad.rst
test-rebank-record: $(LAYOUT_DIR)/4_global_place.def
	@echo "test-rebank-record: fetch path report with a stage missing"
	@if $(REBANK_BAD) --fetch tests/cases/rebank_bad/fetch_paths.rpt $(LAYOUT_DIR)/4_global_place.def \
	    > $(BUILD)/rebank_bad.log; then \
	  echo "test-rebank-record: the record passed a report with a stage missing"; exit 1; fi
	@grep "FAIL .*fetch stages, expected" $(BUILD)/rebank_bad.log || \
	  { cat $(BUILD)/rebank_bad.log; echo "test-rebank-record: the record failed for another reason"; exit 1; }
	@echo "test-rebank-record: hand-off folder with the withdrawn macro"
	@if $(REBANK_BAD) --fetch tests/cases/rebank_bad/fetch_paths_complete.rpt --handoff tests/cases/withdrawn_macro \
	    > $(BUILD)/rebank_bad.log; then \
	  echo "test-rebank-record: the record passed a hand-off folder with the withdrawn macro"; exit 1; fi
	@grep "FAIL .*names the withdrawn macro" $(BUILD)/rebank_bad.log || \
	  { cat $(BUILD)/rebank_bad.log; echo "test-rebank-record: the record failed for another reason"; exit 1; }
	@echo "test-rebank-record: the record failed on both bad inputs as it must"

# five worst setup and hold paths of each level, from the sign-off's own timing reports
worst-paths: scripts/worst_paths.py
	@mkdir -p $(REPORTS)
	for level in $(LEVELS); do \
	  python3 scripts/worst_paths.py $(SIGNOFF_OUT)/$$level/timing/func/slow_1p08V_125C/setup.rpt \
	    $(SIGNOFF_OUT)/$$level/timing/func/fast_1p32V_m40C/hold.rpt "the sign-off of $$level" \
	    $(REPORTS)/worst_paths_$$level.rst; \
	done

# path groups of a sign-off timing table, for the run records
test-path-groups:
	@if python3 scripts/path_groups.py tests/cases/path_groups_bad/sta.tsv > $(BUILD)/path_groups_bad.log 2>&1; then \
	  echo "test-path-groups: the grouping passed a table with a short slack line"; exit 1; \
	elif grep -q "fields, 7 expected" $(BUILD)/path_groups_bad.log; then \
	  echo "test-path-groups: the grouping failed as it must"; \
	else cat $(BUILD)/path_groups_bad.log; echo "test-path-groups: the grouping failed for another reason"; exit 1; fi
