# Identity of the current RTL with a release

include tools/identity.mk

# releases to compare with
# Release 1.1's RTL is release 1.0's sources at its commit with the ECO's RTL patch applied.
IDENTITY_RELEASE := 1.2
IDENTITY_COMMIT_1.2 := 650c25e
IDENTITY_PATCH_1.2 :=
IDENTITY_COMMIT_1.1 := b814256
IDENTITY_PATCH_1.1 := eco/10_rtl.patch
IDENTITY_COMMIT := $(IDENTITY_COMMIT_$(IDENTITY_RELEASE))
IDENTITY_PATCH := $(IDENTITY_PATCH_$(IDENTITY_RELEASE))
ifeq ($(IDENTITY_COMMIT),)
$(error IDENTITY_RELEASE=$(IDENTITY_RELEASE) is not a release that the identity checks know (1.1 or 1.2))
endif

# The repairs of the frame end, the FRAME_DROPS close and the register port's reset change the
# function of these files on purpose. Both sides take them from the current tree, so the checks
# compare every other unit with the release, and the testbench judges these.
IDENTITY_REPAIRED := rtl/blr_line_timer.sv rtl/blr_frame_drops.sv rtl/blr_reg_front.sv rtl/blr_regs.sv

IDENTITY_DIR := build/identity
IDENTITY_REFERENCE := $(IDENTITY_DIR)/release_$(IDENTITY_RELEASE)
# The differential run takes the current testbench, its cases and its 10 ns bench runs, copied at
# every call. Release 1.2's own testbench expects the frame end and the reset window from before
# the repairs, so its runs no longer reach their end on either side.
IDENTITY_BENCH := $(IDENTITY_DIR)/bench
IDENTITY_CURRENT := $(IDENTITY_DIR)/current
IDENTITY_PLANTED_RUN := $(IDENTITY_DIR)/planted_run
IDENTITY_PLANTED_PROOF := $(IDENTITY_DIR)/planted_proof
IDENTITY_PLANTED_BANK := $(IDENTITY_DIR)/planted_bank
IDENTITY_BAD_PIXEL := tests/cases/identity_bad/black_y_sent_as_one.patch
IDENTITY_BAD_REGISTER := tests/cases/identity_bad/id_bit_cleared.patch
IDENTITY_BAD_BANK := tests/cases/identity_bad/held_copy_kept_on_write.patch
IDENTITY_SOURCES := scripts/identity_run.py tests/identity/blr_identity_monitor.sv tests/identity/blr_identity_bind.sv
IDENTITY_BANK_SOURCES := scripts/identity_bank.py $(wildcard tests/identity/bank/*.sv)

.PHONY: identity identity-run identity-proof identity-bank test-identity test-identity-run \
	test-identity-proof test-identity-bank identity-copies

identity: identity-run identity-bank identity-proof
test-identity: test-identity-run test-identity-bank test-identity-proof

# the release's RTL from its commit
$(IDENTITY_REFERENCE)/design.json: scripts/identity.mk
	@echo "identity: building release $(IDENTITY_RELEASE)'s RTL from commit $(IDENTITY_COMMIT) in $(@D)"
	@rm -rf $(@D)
	@mkdir -p $(@D)
	git archive $(IDENTITY_COMMIT) rtl design.json $(IDENTITY_PATCH) | tar -x -C $(@D)
	$(if $(IDENTITY_PATCH),patch -s -p1 -d $(@D) < $(@D)/$(IDENTITY_PATCH))

# Copy the current RTL at every call, so that all checks see one state of a tree that is being edited.
# The block proof takes every bank as a black box, because the bank has a proof of its own.
identity-copies: $(IDENTITY_REFERENCE)/design.json
	@echo "identity: comparing with release $(IDENTITY_RELEASE) ($(IDENTITY_COMMIT))"
	@echo "identity: copying the current RTL to $(IDENTITY_CURRENT)"
	@git status --short -- rtl design.json | sed 's/^/identity: not committed: /'
	@rm -rf $(IDENTITY_CURRENT) $(IDENTITY_PLANTED_RUN) $(IDENTITY_PLANTED_PROOF) \
	  $(IDENTITY_PLANTED_BANK)
	@mkdir -p $(IDENTITY_CURRENT)
	cp -r rtl design.json $(IDENTITY_CURRENT)/
	@echo "identity: copying the testbench, its cases and its 10 ns bench runs to $(IDENTITY_BENCH)"
	@rm -rf $(IDENTITY_BENCH)
	@mkdir -p $(IDENTITY_BENCH)/tests
	cp -r tb $(IDENTITY_BENCH)/
	cp -r tests/cases $(IDENTITY_BENCH)/tests/
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["bench"]["plusargs"] = [r for r in d["bench"]["plusargs"] if "+clk_period_ns=10.0" in r.split()]; json.dump(d, open(sys.argv[1], "w"), indent=2)' $(IDENTITY_BENCH)/design.json
	@echo "identity: taking the repaired files from the current tree into both sides: $(IDENTITY_REPAIRED)"
	for file in $(IDENTITY_REPAIRED); do cp $$file $(IDENTITY_REFERENCE)/$$file || exit 1; done
	cp -r $(IDENTITY_CURRENT) $(IDENTITY_PLANTED_RUN)
	cp -r $(IDENTITY_CURRENT) $(IDENTITY_PLANTED_PROOF)
	cp -r $(IDENTITY_CURRENT) $(IDENTITY_PLANTED_BANK)
	@patch -s -p1 -d $(IDENTITY_PLANTED_RUN) < $(IDENTITY_BAD_PIXEL) \
	  || { echo "identity: the planted difference $(IDENTITY_BAD_PIXEL) no longer applies"; exit 1; }
	@patch -s -p1 -d $(IDENTITY_PLANTED_PROOF) < $(IDENTITY_BAD_REGISTER) \
	  || { echo "identity: the planted difference $(IDENTITY_BAD_REGISTER) no longer applies"; exit 1; }
	@patch -s -p1 -d $(IDENTITY_PLANTED_BANK) < $(IDENTITY_BAD_BANK) \
	  || { echo "identity: the planted difference $(IDENTITY_BAD_BANK) no longer applies"; exit 1; }
	python3 scripts/identity_boxes.py $(IDENTITY_REFERENCE) $(IDENTITY_CURRENT) $(IDENTITY_PLANTED_PROOF)

# synthesis of a copy for the proof
define identity_synthesize
	@echo "identity: synthesizing $(1)"
	$(IDENTITY_SYNTHESIZE) $(KIT) $(1)/synth $(FUNC_SDC) \
	  $$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1)) \
	  > $(1)/synthesis.log 2>&1 || { tail -20 $(1)/synthesis.log; exit 1; }
endef

define identity_reference_rtl
$$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(IDENTITY_REFERENCE)_boxed)
endef

# differential run of both RTLs on every bench run
identity-run: identity-copies $(IDENTITY_SOURCES)
	SIMULATE='$(IDENTITY_SIMULATE)' python3 scripts/identity_run.py --jobs $(IDENTITY_THREADS) \
	  --release $(IDENTITY_RELEASE) --bench $(IDENTITY_BENCH) --reference $(IDENTITY_REFERENCE) \
	  --candidate $(IDENTITY_CURRENT) --work $(IDENTITY_DIR)/run

# proof of the current RTL's netlist against the release's RTL, banks boxed
# The kit is made from the recipe, because this file is read before the kit's folder is set.
identity-proof: identity-copies
	$(MAKE) --no-print-directory $(KIT)/manifest.txt
	$(call identity_synthesize,$(IDENTITY_CURRENT)_boxed)
	$(PROVE_IDENTITY) $(IDENTITY_DIR)/proof $(IDENTITY_CURRENT)_boxed/synth/blr_synth.v \
	  $(IDENTITY_CURRENT)_boxed/synth/stages $(identity_reference_rtl)
	@echo "identity-proof: PASS"

# proof of each bank against the release's bank, with the SRAM as an array
identity-bank: identity-copies $(IDENTITY_BANK_SOURCES)
	python3 scripts/identity_bank.py --release $(IDENTITY_RELEASE) --reference $(IDENTITY_REFERENCE) \
	  --candidate $(IDENTITY_CURRENT) --work $(IDENTITY_DIR)/bank

# every check must fail on its planted difference
# The proof gets a register bit, because its search finds no trace to a pixel thousands of cycles
# after reset and ends with no answer there.
test-identity-run: identity-copies $(IDENTITY_SOURCES)
	SIMULATE='$(IDENTITY_SIMULATE)' python3 scripts/identity_run.py --jobs $(IDENTITY_THREADS) --expect-difference \
	  --release $(IDENTITY_RELEASE) --bench $(IDENTITY_BENCH) --reference $(IDENTITY_REFERENCE) \
	  --candidate $(IDENTITY_PLANTED_RUN) --work $(IDENTITY_DIR)/planted_run_dumps

test-identity-proof: identity-copies
	$(MAKE) --no-print-directory $(KIT)/manifest.txt
	$(call identity_synthesize,$(IDENTITY_PLANTED_PROOF)_boxed)
	@status=0; \
	$(PROVE_IDENTITY) $(IDENTITY_DIR)/planted_proof_job $(IDENTITY_PLANTED_PROOF)_boxed/synth/blr_synth.v \
	  $(IDENTITY_PLANTED_PROOF)_boxed/synth/stages \
	  $(identity_reference_rtl) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "test-identity-proof: the proof found the planted difference, as it must"; \
	else echo "test-identity-proof: expected exit 1 (not equivalent), got $$status"; exit 1; fi

test-identity-bank: identity-copies $(IDENTITY_BANK_SOURCES)
	python3 scripts/identity_bank.py --expect-difference --release $(IDENTITY_RELEASE) \
	  --reference $(IDENTITY_REFERENCE) --candidate $(IDENTITY_PLANTED_BANK) --work $(IDENTITY_DIR)/planted_bank_jobs
