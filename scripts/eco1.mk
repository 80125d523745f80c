# ECO 1, per-frame drop count

# The patches of eco/ apply in name order to a copy of the frozen sources. The copy's design file
# names its files from the repository root, because the ECO's sign-off configuration runs from there.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_KIT := $(ECO1)/kit
ECO1_STAMPS := $(ECO1)/stamps
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_FOLDERS := rtl tb model tests doc
ECO1_SOURCES := design.json $(sort $(shell find $(ECO1_FOLDERS) -type f -not -path '*/__pycache__/*'))
ECO1_DESIGN := $(ECO1_SRC)/design.json

# The copy's RTL is known only once the copy is made, so these expand in the recipes.
ECO1_RTL = $(ECO1_SRC)/rtl/blr_pkg.sv $(filter-out %/blr_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))
ECO1_LOGIC_RTL = $(ECO1_SRC)/rtl/blr_pkg.sv $(ECO1_SRC)/rtl/blr_frame_drops.sv eco/blr_eco1_logic.sv

ECO1_NETLIST := $(ECO1)/synth/$(DESIGN)_synth.v
ECO1_LOGIC_TOP := blr_eco1_logic
ECO1_LOGIC_SDC := eco/blr_eco1_logic.sdc
ECO1_LOGIC_NETLIST := $(ECO1)/logic/$(ECO1_LOGIC_TOP)_synth.v

# Keep the stamps and logs of these rules in the ECO's own folder.
$(ECO1)/%: STAMPS := $(ECO1_STAMPS)
$(ECO1)/%: LOGS := $(ECO1)/logs

.PHONY: eco1-src eco1-synth eco1-logic

# patched copy of the sources
$(ECO1_STAMPS)/src.sum: $(ECO1_SOURCES) $(ECO1_PATCHES) FORCE
	$(call stamp_inputs,$^,patches $(ECO1_PATCHES))

$(ECO1_DESIGN): $(ECO1_STAMPS)/src.sum
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@echo "eco1: copying $(ECO1_FOLDERS) and design.json to $(ECO1_SRC)"
	@cp --parents $(ECO1_SOURCES) $(ECO1_SRC)
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch; \
	done
	sed -i -E 's#"(rtl|tb|model|tests|doc)/#"$(ECO1_SRC)/\1/#g' $@

eco1-src: $(ECO1_DESIGN)

# kit views for the ECO's synthesis, set up as for the block
$(ECO1_STAMPS)/kit.sum: flow/setup_kit.tcl flow/settings.tcl scripts/check_withdrawn_macro.tcl $(KIT_SOURCES) FORCE
	$(call stamp_inputs,$^)

$(ECO1_KIT)/manifest.txt: $(ECO1_STAMPS)/kit.sum
	$(call run_stage,eco1_kit,tclsh flow/setup_kit.tcl $(ECO1_KIT))

# the patched RTL synthesized whole, as the block's netlist is
$(ECO1_STAMPS)/synth.sum: $(ECO1_DESIGN) $(ECO1_KIT)/manifest.txt tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl FORCE
	$(call stamp_inputs,$(filter-out $(ECO1_DESIGN),$^) $(ECO1_RTL),$(SYNTHESIS_VERSION) threads $(THREADS) rtl $(ECO1_RTL))

$(ECO1_NETLIST): $(ECO1_STAMPS)/synth.sum
	@rm -rf $(@D)
	$(call run_stage,eco1_synthesis,$(SYNTHESIZE) $(ECO1_KIT) $(@D) $(FUNC_SDC) $(ECO1_RTL))
	tclsh scripts/check_withdrawn_macro.tcl $@

eco1-synth: $(ECO1_NETLIST)

# the new logic alone, with the 0x07 term of the read-hold register, for insertion into the routed database
$(ECO1_STAMPS)/logic.sum: $(ECO1_DESIGN) $(ECO1_KIT)/manifest.txt tools/synth.tcl $(ECO1_LOGIC_SDC) eco/blr_eco1_logic.sv FORCE
	$(call stamp_inputs,$(filter-out $(ECO1_DESIGN),$^) $(ECO1_LOGIC_RTL),$(SYNTHESIS_VERSION) threads $(THREADS) top $(ECO1_LOGIC_TOP))

$(ECO1_LOGIC_NETLIST): $(ECO1_STAMPS)/logic.sum
	@rm -rf $(@D)
	$(call run_stage,eco1_logic,TOP=$(ECO1_LOGIC_TOP) $(SYNTHESIZE) $(ECO1_KIT) $(@D) $(ECO1_LOGIC_SDC) $(ECO1_LOGIC_RTL))

eco1-logic: $(ECO1_LOGIC_NETLIST)

# ECO on release 1.0's final database
ECO1_LAYOUT := $(ECO1)/layout
ECO1_REPORTS := $(ECO1)/reports
ECO1_FINAL := $(ECO1)/final
ECO1_STEM := $(ECO1_FINAL)/$(DESIGN)_final
ECO1_HANDOFF := $(ECO1)/handoff
ECO1_CELLS := $(ECO1)/logic/eco1_cells.tcl
ECO1_CHAINS := $(ECO1_LAYOUT)/scan_chains.txt
ECO1_ENV := RESULTS=$(ECO1_LAYOUT) REPORTS=$(ECO1_REPORTS) FINAL=$(ECO1_FINAL) HANDOFF=$(ECO1_HANDOFF)

.PHONY: eco1-layout eco1-handoff eco1-signoff-scripts eco1-equivalence eco1-model-check eco1-function-check

$(ECO1_CELLS): $(ECO1_LOGIC_NETLIST) scripts/eco1_cells.py
	python3 scripts/eco1_cells.py $< $@ --prefix u_regs. --keep u_frame_drops.

$(ECO1_STAMPS)/eco.sum: $(FINAL_STEM).odb $(FINAL_STEM)_slow.spef $(FINAL_STEM)_fast.spef $(ECO1_CELLS) \
  $(LAYOUT_DIR)/scan_chains.txt flow/eco1.tcl $(ROUTE_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(ECO1_STEM).odb $(ECO1_STEM).def $(ECO1_STEM).v $(ECO1_CHAINS) $(ECO1_REPORTS)/eco1_figures.txt &: $(ECO1_STAMPS)/eco.sum
	$(call run_stage,eco1,$(ECO1_ENV) ECO_START=$(FINAL_DIR) ECO_CELLS=$(ECO1_CELLS) \
	  ECO_CHAINS_IN=$(LAYOUT_DIR)/scan_chains.txt ECO_CHAINS_OUT=$(ECO1_CHAINS) $(PLACE_ROUTE) flow/eco1.tcl)

# GDS of the ECO
$(ECO1_STAMPS)/gds.sum: $(ECO1_STEM).def scripts/merge_gds.py $(KIT)/manifest.txt $(KLAYOUT_TECH) FORCE
	$(call stamp_inputs,$^,$(shell klayout -v))

$(ECO1_STEM).gds: $(ECO1_STAMPS)/gds.sum
	$(call run_stage,eco1_gds,klayout -zz -r scripts/merge_gds.py -rd def=$(ECO1_STEM).def -rd out=$@ -rd top=$(DESIGN) \
	  -rd tech=$(KLAYOUT_TECH) -rd allow_empty='$(SRAM_EMPTY_CELLS)' \
	  -rd lefs="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef" \
	  -rd gds="$(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/$(SRAM).gds")
	tclsh scripts/check_withdrawn_macro.tcl $@

# extracted parasitics and timing, under the release's report names, and the fetch paths
$(ECO1_STAMPS)/final_timing.sum: $(ECO1_STEM).odb flow/final_timing.tcl $(ROUTE_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(ECO1_REPORTS)/11_final_summary.rpt $(ECO1_STEM)_slow.spef $(ECO1_STEM)_typical.spef \
  $(ECO1_STEM)_fast.spef &: $(ECO1_STAMPS)/final_timing.sum
	$(call run_stage,eco1_final_timing,$(ECO1_ENV) LAYOUT=$(ECO1_STEM) TIMING_STAGE=11_final $(PLACE_ROUTE) flow/final_timing.tcl)

$(ECO1_STAMPS)/fetch_paths.sum: $(ECO1_REPORTS)/11_final_summary.rpt flow/fetch_paths.tcl $(ROUTE_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(ECO1_REPORTS)/fetch_paths.rpt: $(ECO1_STAMPS)/fetch_paths.sum
	$(call run_stage,eco1_fetch_paths,$(ECO1_ENV) LAYOUT=$(ECO1_STEM) $(PLACE_ROUTE) flow/fetch_paths.tcl)

$(ECO1_STEM).png: $(ECO1_STEM).def scripts/layout_picture.tcl
	DEF=$< PNG=$@ WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl

eco1-layout: $(ECO1_NETLIST) $(ECO1_STEM).gds $(ECO1_REPORTS)/11_final_summary.rpt $(ECO1_REPORTS)/fetch_paths.rpt $(ECO1_STEM).png

# hand-off views of release 1.1, from the ECO database
ECO1_VIEWS := $(addprefix $(ECO1_HANDOFF)/$(DESIGN),.gds .lef .v _func.sdc _shift.sdc _pin_order.cfg \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

$(ECO1_HANDOFF)/$(DESIGN)_%.lib: $(ECO1_STEM).odb $(ECO1_STEM)_%.spef flow/handoff.tcl $(FUNC_SDC)
	$(call run_stage,eco1_handoff_$*,$(ECO1_ENV) HANDOFF_CORNER=$* $(PLACE_ROUTE) flow/handoff.tcl)

$(ECO1_HANDOFF)/$(DESIGN).lef $(ECO1_HANDOFF)/$(DESIGN)_func.sdc $(ECO1_HANDOFF)/$(DESIGN)_shift.sdc \
  $(ECO1_HANDOFF)/$(DESIGN)_pin_order.cfg &: $(ECO1_STEM).odb flow/abstract.tcl $(ROUTE_COMMON)
	$(call run_stage,eco1_abstract,$(ECO1_ENV) $(PLACE_ROUTE) flow/abstract.tcl)

$(ECO1_HANDOFF)/$(DESIGN).gds: $(ECO1_STEM).gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_HANDOFF)/$(DESIGN).v: $(ECO1_STEM).v
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_HANDOFF)/$(DESIGN)_%.spef: $(ECO1_STEM)_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_HANDOFF)/$(DESIGN)_rebank.rst: $(ECO1_STEM).v $(ECO1_STEM).def $(ECO1_STEM).gds $(ECO1_VIEWS) \
  $(ECO1_REPORTS)/fetch_paths.rpt $(ECO1_SRC)/rtl/blr_pkg.sv scripts/rebank_record.py
	@mkdir -p $(@D)
	python3 scripts/rebank_record.py --package $(ECO1_SRC)/rtl/blr_pkg.sv --def $(ECO1_STEM).def \
	  --fetch $(ECO1_REPORTS)/fetch_paths.rpt --handoff $(ECO1_HANDOFF) --output $@ \
	  $(filter-out $(ECO1_REPORTS)/fetch_paths.rpt $(ECO1_SRC)/rtl/blr_pkg.sv scripts/rebank_record.py,$^)

$(ECO1_HANDOFF)/MANIFEST.rst: $(ECO1_VIEWS) $(ECO1_HANDOFF)/$(DESIGN)_rebank.rst scripts/handoff_manifest.tcl FORCE
	tclsh scripts/handoff_manifest.tcl $(ECO1_HANDOFF) $@

eco1-handoff: $(ECO1_HANDOFF)/MANIFEST.rst
	@ls -l $(ECO1_VIEWS) $(ECO1_HANDOFF)/$(DESIGN)_rebank.rst $(ECO1_HANDOFF)/MANIFEST.rst

# the project's own checks of the ECO, as signoff-scripts makes them for release 1.0
# The checks of the hand-off read the ECO's views through the variables that name release 1.0's.
ECO1_VIEW_VARIABLES := FINAL_STEM=$(ECO1_STEM) HANDOFF_DIR=$(ECO1_HANDOFF) REPORTS=$(ECO1_REPORTS) \
  MODEL_CHECK_DIR=$(ECO1)/timing_model MODEL_BAD_DIR=$(ECO1)/model_bad ABSTRACT_BAD_DIR=$(ECO1)/abstract_bad

eco1-equivalence: LOGS := $(ECO1)/logs
eco1-equivalence: $(ECO1_STEM).v $(ECO1_NETLIST)
	$(call run_stage,eco1_equivalence,$(PROVE_EQUIVALENCE) $(ECO1)/equivalence $(ECO1_STEM).v $(ECO1)/synth/stages $(ECO1_RTL))

eco1-signoff-scripts: eco1-layout eco1-handoff
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO1_STEM).v SCAN_CHAINS=$(ECO1_CHAINS)
	$(MAKE) xcheck XCHECK_NETLIST=$(ECO1_STEM).v XCHECK_DESIGN=$(ECO1_DESIGN)
	$(MAKE) eco1-equivalence
	tclsh scripts/check_withdrawn_macro.tcl $(ECO1_NETLIST) $(ECO1_STEM).v $(ECO1_STEM).def $(ECO1_STEM).gds $(ECO1_HANDOFF)
	DEF=$(ECO1_STEM).def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	python3 scripts/measure_targets.py $(LAYOUT_DIR)/2_scan.def $(ECO1_STEM).def $(ECO1_REPORTS) $(ECO1_REPORTS)/targets.rpt
	$(MAKE) check-timing-model $(ECO1_VIEW_VARIABLES)
	$(MAKE) check-abstract $(ECO1_VIEW_VARIABLES)
	$(MAKE) abstract-trial ABSTRACT=$(ECO1_HANDOFF)/$(DESIGN).lef ABSTRACT_TRIAL_OUT=$(ECO1)/abstract_trial

# the patched reference model's self-check
eco1-model-check: $(ECO1_DESIGN)
	cd $(ECO1_SRC) && python3 model/check_model.py
	@if cd $(ECO1_SRC) && python3 model/check_model.py --break-expected > /dev/null 2>&1; then \
	  echo "eco1-model-check: the self-check passed a wrong expectation"; exit 1; \
	else echo "eco1-model-check: the self-check failed on a wrong expectation, as it must"; fi

# the testbench of the patched copy, its coverage and its mutants
eco1-function-check: $(ECO1_DESIGN)
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-eco1-function
