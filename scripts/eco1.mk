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
ECO1_LOGIC_RTL = $(ECO1_SRC)/rtl/blr_frame_drops.sv

ECO1_NETLIST := $(ECO1)/synth/$(DESIGN)_synth.v
ECO1_LOGIC_TOP := blr_frame_drops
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

# the new logic alone, mapped to the same cells, for insertion into the routed database
# The block's constraints give clk and the input drivers. Their lines on the block's other ports
# find nothing here and are skipped with a warning.
$(ECO1_STAMPS)/logic.sum: $(ECO1_DESIGN) $(ECO1_KIT)/manifest.txt tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl FORCE
	$(call stamp_inputs,$(filter-out $(ECO1_DESIGN),$^) $(ECO1_LOGIC_RTL),$(SYNTHESIS_VERSION) threads $(THREADS) top $(ECO1_LOGIC_TOP))

$(ECO1_LOGIC_NETLIST): $(ECO1_STAMPS)/logic.sum
	@rm -rf $(@D)
	$(call run_stage,eco1_logic,TOP=$(ECO1_LOGIC_TOP) $(SYNTHESIZE) $(ECO1_KIT) $(@D) $(FUNC_SDC) $(ECO1_LOGIC_RTL))

eco1-logic: $(ECO1_LOGIC_NETLIST)
