# Spare cell trial

# A metal-only change on a copy of the release's routed database, routed and checked in a folder of
# its own. The release's build is only read, so the targets here have no prerequisites that would
# rebuild it.
SPARE_TRIAL_DIR := build/spare_trial
SPARE_TRIAL_CHAINS := $(LAYOUT_DIR)/scan_chains.txt
SPARE_TRIAL_CHECKS := frozen timing scan-shift scan-shift-negative floorplan
SPARE_TRIAL_MAKE = $(MAKE) --no-print-directory
# The comma of a check list would split the arguments of run_stage, so the list is passed by name.
SPARE_TRIAL_TIMING := slack,clocks,electrical

.PHONY: spare-trial spare-trial-route $(addprefix spare-trial-,$(SPARE_TRIAL_CHECKS)) spare-trial-before

spare-trial spare-trial-route spare-trial-before $(addprefix spare-trial-,$(SPARE_TRIAL_CHECKS)): LOGS := $(SPARE_TRIAL_DIR)/logs

# route the change, then run every check and fail at the end, naming the checks that failed
# The checks' line holds nothing else, since make -n runs every line that names $(MAKE).
spare-trial: spare-trial-route
	@rm -f $(SPARE_TRIAL_DIR)/failed; for check in $(SPARE_TRIAL_CHECKS); do $(SPARE_TRIAL_MAKE) spare-trial-$$check || echo $$check >> $(SPARE_TRIAL_DIR)/failed; done
	@if [ -s $(SPARE_TRIAL_DIR)/failed ]; then \
	  echo "spare-trial: failed: $$(paste -s -d, $(SPARE_TRIAL_DIR)/failed)"; exit 1; \
	fi
	@echo "spare-trial: every check passed"

# copy the database and route the change
spare-trial-route:
	$(call require_files,$(FINAL_STEM).odb $(FINAL_STEM).def $(SPARE_TRIAL_CHAINS) $(NETLIST))
	@mkdir -p $(SPARE_TRIAL_DIR)
	@rm -rf $(SPARE_TRIAL_DIR)/reports $(SPARE_TRIAL_DIR)/blr_start.odb $(SPARE_TRIAL_DIR)/blr_trial.* $(SPARE_TRIAL_DIR)/scan_chains.txt \
	  $(SPARE_TRIAL_DIR)/touched_nets.txt
	$(call run_stage,trial_copy,cp $(FINAL_STEM).odb $(SPARE_TRIAL_DIR)/blr_start.odb)
	$(call run_stage,trial_route,RESULTS=$(SPARE_TRIAL_DIR) REPORTS=$(SPARE_TRIAL_DIR)/reports FINAL=$(SPARE_TRIAL_DIR) \
	  SCAN_CHAINS=$(SPARE_TRIAL_CHAINS) $(PLACE_ROUTE) flow/spare_trial.tcl)
	python3 scripts/compare_routes.py $(FINAL_STEM).def $(SPARE_TRIAL_DIR)/blr_trial.def $(SPARE_TRIAL_DIR)/reports/spare_trial_routes.rpt \
	  --added-prefix spare_ --allow $$(cat $(SPARE_TRIAL_DIR)/touched_nets.txt)

# base layers, placement, ports, pins and logic against the release's DEF
spare-trial-frozen:
	$(call run_stage,trial_frozen,signoff run signoff/blr_spare_trial.toml -j $(THREADS) --only frozen --out $(SPARE_TRIAL_DIR)/signoff_frozen)
	@tail -4 $(LOGS)/trial_frozen.log

# setup and hold in both modes at every corner, the clocks at the port registers, and slew, load and fanout
spare-trial-timing:
	$(call run_stage,trial_timing,signoff run signoff/blr_spare_trial.toml -j $(THREADS) --only $(SPARE_TRIAL_TIMING) --out $(SPARE_TRIAL_DIR)/signoff_timing)
	@tail -4 $(LOGS)/trial_timing.log

# the same on the release, for the figures before the change
spare-trial-before:
	$(call run_stage,trial_before,signoff run signoff/$(DESIGN).toml -j $(THREADS) --only $(SPARE_TRIAL_TIMING) --out $(SPARE_TRIAL_DIR)/signoff_before)
	@tail -4 $(LOGS)/trial_before.log

# shift through every chain of the trial's netlist with its chain list
spare-trial-scan-shift:
	$(call run_stage,trial_scan_shift,$(SPARE_TRIAL_MAKE) scan-shift SCAN_NETLIST=$(SPARE_TRIAL_DIR)/blr_trial.v \
	  SCAN_CHAINS=$(SPARE_TRIAL_DIR)/scan_chains.txt)
	@grep -E '^scan_shift: (ERROR|FAIL|PASS|.*SCAN)' $(LOGS)/trial_scan_shift.log

# floorplan and scan check of the trial's layout
spare-trial-floorplan:
	$(call run_stage,trial_floorplan,DEF=$(SPARE_TRIAL_DIR)/blr_trial.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl)
	@grep '^check_floorplan:' $(LOGS)/trial_floorplan.log

# The scan shift check must fail on the trial's netlist read with the release's chain list, in which
# the spare flop has a live clock and is on no chain.
spare-trial-scan-shift-negative:
	@if $(SPARE_TRIAL_MAKE) scan-shift SCAN_NETLIST=$(SPARE_TRIAL_DIR)/blr_trial.v SCAN_CHAINS=$(SPARE_TRIAL_CHAINS) \
	    > $(SPARE_TRIAL_DIR)/logs/scan_shift_negative.log 2>&1; then \
	  echo "spare-trial-scan-shift-negative: the check passed a used spare flop on no chain"; exit 1; fi
	@grep -E '^scan_shift: ERROR 1 scan flops of the netlist are in no chain, first spare_' $(SPARE_TRIAL_DIR)/logs/scan_shift_negative.log || \
	  { tail -5 $(SPARE_TRIAL_DIR)/logs/scan_shift_negative.log; echo "spare-trial-scan-shift-negative: the check failed for another reason"; exit 1; }
	@echo "spare-trial-scan-shift-negative: the check failed on the used spare flop off the chains, as it must"
