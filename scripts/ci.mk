# Continuous integration targets

SIGNOFF_OUT := build/signoff

.PHONY: ci model-check function-check function-check-125 ci-early ci-early-125

ci:
	bash scripts/ci.sh

# check the reference model and show that its self-check can fail
model-check:
	python3 model/check_model.py
	@if python3 model/check_model.py --break-expected > /dev/null 2>&1; then \
	  echo "model-check: the self-check passed a wrong expectation"; exit 1; \
	else echo "model-check: the self-check failed on a wrong expectation, as it must"; fi

# the testbench on the RTL, its coverage and its mutants
function-check:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

# the 125 MHz level's lock, design file and bench; both levels run the same bench at both periods,
# so coverage and mutants run once, under blr
function-check-125:
	signoff run signoff/$(DESIGN)_125.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-function-125

# constraints and taps on the placed design, in both modes
ci-early: $(LAYOUT_DIR)/4_global_place.def
	signoff run signoff/$(DESIGN).toml --early $(LAYOUT_DIR)/4_global_place.def --out $(SIGNOFF_OUT)/ci-early

ci-early-125: $(LAYOUT_DIR)/4_global_place.def
	signoff run signoff/$(DESIGN)_125.toml --early $(LAYOUT_DIR)/4_global_place.def --out $(SIGNOFF_OUT)/ci-early-125
