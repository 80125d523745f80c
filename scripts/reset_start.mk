# Bench runs from random two-state starts

include tools/reset_start.mk

RESET_START_DIR := build/reset_start
RESET_START_SEEDS := 1 2 3 4 5 23 36 37
RESET_START_RUNS := registers frames
RESET_START_JOBS := 4
RESET_START_PLANTED := $(RESET_START_DIR)/planted
RESET_START_BAD := tests/cases/reset_start_bad/frame_gate_reset_masked.patch
RESET_START_CHECK = SIMULATE='$(RESET_START_SIMULATE)' SIMULATE_START='$(RESET_START_FROM_SEED)' \
	python3 scripts/reset_start.py --jobs $(RESET_START_JOBS) --seeds $(RESET_START_SEEDS) --runs $(RESET_START_RUNS)

.PHONY: reset-start test-reset-start

reset-start:
	$(RESET_START_CHECK) --work $(RESET_START_DIR)/current

# The check must fail on a copy of the RTL whose FRAME_DROPS gate stays shut in reset.
test-reset-start:
	@rm -rf $(RESET_START_PLANTED)
	@mkdir -p $(RESET_START_PLANTED)
	cp -r rtl design.json $(RESET_START_PLANTED)/
	@patch -s -p1 -d $(RESET_START_PLANTED) < $(RESET_START_BAD) \
	  || { echo "test-reset-start: $(RESET_START_BAD) no longer applies"; exit 1; }
	@status=0; \
	$(RESET_START_CHECK) --design $(RESET_START_PLANTED) --work $(RESET_START_PLANTED)/runs \
	  | tee $(RESET_START_PLANTED)/check.log || status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^RESET START FAIL: bench failed' $(RESET_START_PLANTED)/check.log; then \
	  echo "test-reset-start: the check failed on the planted bug, as it must"; \
	else echo "test-reset-start: the check did not fail on the planted bug"; exit 1; fi
