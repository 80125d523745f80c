# Hand-off manifest and checks of the hand-off views

MODEL_CHECK_THREADS := 4
MODEL_CHECK_DIR := $(BUILD)/timing_model
MODEL_CHECK = sta -no_init -no_splash -threads $(MODEL_CHECK_THREADS) -exit scripts/check_timing_model.tcl
MODEL_BAD_DIR := $(BUILD)/model_bad
ABSTRACT_BAD_DIR := $(BUILD)/abstract_bad

.PHONY: check-timing-model test-timing-model check-abstract test-abstract abstract-trial test-abstract-trial

# functional constraints of the 125 MHz grade
# The abstract stage writes those of both grades, blr_func.sdc at 10.0 ns and blr_125_func.sdc
# at 8.0 ns.
HANDOFF_VIEWS += $(HANDOFF_DIR)/$(DESIGN)_125_func.sdc
$(HANDOFF_DIR)/$(DESIGN)_125_func.sdc: $(HANDOFF_DIR)/$(DESIGN)_func.sdc
	@test -s $@ || { echo "$@ is missing: the abstract session wrote $< alone"; exit 1; }
$(HANDOFF_DIR)/$(DESIGN)_rebank.rst: $(HANDOFF_DIR)/$(DESIGN)_125_func.sdc

# manifest of the views, written at every hand-off so that it names the current commit
$(HANDOFF_DIR)/MANIFEST.rst: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(DESIGN)_rebank.rst scripts/handoff_manifest.tcl FORCE
	tclsh scripts/handoff_manifest.tcl $(HANDOFF_DIR) $@

handoff: $(HANDOFF_DIR)/MANIFEST.rst

# The checks read the routed block and the hand-off views as they stand, so that they never start
# a layout stage. signoff-scripts builds both first.
define require_files
	@for file in $(1); do \
	  test -s $$file || { echo "$@: $$file is missing, run make layout handoff first"; exit 1; }; \
	done
endef

# time each corner's model in the functional constraints of each grade and compare it port by port
# with flat timing of the routed netlist, each side in a session with that corner alone
# The models are written at 8.0 ns and serve the 100 MHz grade too, which this check shows.
MODEL_CLK_PERIOD := 8.0
MODEL_CHECK_GRADES := blr_125:8.0 blr:10.0
check-timing-model:
	$(call require_files,$(FINAL_STEM).v $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_STEM)_$(corner).spef \
	  $(HANDOFF_DIR)/$(DESIGN)_$(corner).lib))
	@status=0; \
	for grade in $(MODEL_CHECK_GRADES); do \
	  level=$${grade%%:*}; period=$${grade#*:}; \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "check-timing-model: $$level at $$period ns, $$corner corner"; \
	    CLK_PERIOD=$$period SIDE=flat CORNER=$$corner NETLIST=$(FINAL_STEM).v SPEF=$(FINAL_STEM)_$$corner.spef \
	      SDC=$(FUNC_SDC) FIGURES=$(MODEL_CHECK_DIR)/flat_$${level}_$$corner.txt $(MODEL_CHECK) || { status=1; continue; }; \
	    CLK_PERIOD=$$period SIDE=model CORNER=$$corner NETLIST=$(FINAL_STEM).v MODEL=$(HANDOFF_DIR)/$(DESIGN)_$$corner.lib \
	      SDC=$(FUNC_SDC) FIGURES=$(MODEL_CHECK_DIR)/flat_$${level}_$$corner.txt \
	      REPORT=$(REPORTS)/timing_model_$${level}_$$corner.rpt $(MODEL_CHECK) || status=1; \
	  done; \
	done; \
	exit $$status

# the check must fail on a slow model whose setup arc of one input is 0.1 ns late, at that port alone
MODEL_BAD_PORT := s_axis_tdata[5]
test-timing-model:
	$(call require_files,$(FINAL_STEM).v $(FINAL_STEM)_slow.spef $(HANDOFF_DIR)/$(DESIGN)_slow.lib)
	@mkdir -p $(MODEL_BAD_DIR)
	tclsh tests/cases/model_bad/shift_arc.tcl $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(MODEL_BAD_DIR)/$(DESIGN)_slow.lib \
	  '$(MODEL_BAD_PORT)' setup_rising 0.1
	CLK_PERIOD=$(MODEL_CLK_PERIOD) SIDE=flat CORNER=slow NETLIST=$(FINAL_STEM).v SPEF=$(FINAL_STEM)_slow.spef \
	  SDC=$(FUNC_SDC) FIGURES=$(MODEL_BAD_DIR)/flat_slow.txt $(MODEL_CHECK)
	@if CLK_PERIOD=$(MODEL_CLK_PERIOD) SIDE=model CORNER=slow NETLIST=$(FINAL_STEM).v \
	    MODEL=$(MODEL_BAD_DIR)/$(DESIGN)_slow.lib SDC=$(FUNC_SDC) \
	    FIGURES=$(MODEL_BAD_DIR)/flat_slow.txt REPORT=$(MODEL_BAD_DIR)/timing_model_slow.rpt $(MODEL_CHECK) \
	    > $(MODEL_BAD_DIR)/check.log 2>&1; then \
	  echo "test-timing-model: the check passed a model with a shifted arc"; exit 1; fi
	@grep -F '$(MODEL_BAD_PORT) ' $(MODEL_BAD_DIR)/timing_model_slow.rpt | grep -E '^\S+ +clk +setup .*FAIL$$' && \
	  grep -Fx 'Timing model slow: FAIL, figures over the limit or missing: 1' $(MODEL_BAD_DIR)/timing_model_slow.rpt || \
	  { tail -20 $(MODEL_BAD_DIR)/check.log; echo "test-timing-model: the check failed for another reason"; exit 1; }
	@echo "test-timing-model: the check failed on the shifted arc alone, as it must"

# compare the abstract's pins, obstructions and layers with the routed DEF
check-abstract:
	$(call require_files,$(HANDOFF_DIR)/$(DESIGN).lef $(FINAL_STEM).def)
	@mkdir -p $(REPORTS)
	tclsh scripts/check_abstract.tcl $(HANDOFF_DIR)/$(DESIGN).lef $(FINAL_STEM).def | tee $(REPORTS)/abstract_check.rpt

# the check must fail on an abstract with a moved pin, with a TopMetal2 shape and with Metal3 half open,
# each for its own reason
ABSTRACT_FAULTS := pin:FAIL.pin.m_axis_tvalid topmetal2:FAIL.the.abstract.has.shapes.on.TopMetal2 \
  obstruction:FAIL.the.obstructions.and.pins.on.Metal3
test-abstract:
	$(call require_files,$(HANDOFF_DIR)/$(DESIGN).lef $(FINAL_STEM).def)
	@mkdir -p $(ABSTRACT_BAD_DIR)
	@for entry in $(ABSTRACT_FAULTS); do \
	  fault=$${entry%%:*}; pattern=$${entry#*:}; \
	  echo "test-abstract: $$fault fault"; \
	  tclsh tests/cases/abstract_bad/break_abstract.tcl $$fault $(HANDOFF_DIR)/$(DESIGN).lef \
	    $(ABSTRACT_BAD_DIR)/$(DESIGN)_$$fault.lef || exit 1; \
	  if tclsh scripts/check_abstract.tcl $(ABSTRACT_BAD_DIR)/$(DESIGN)_$$fault.lef $(FINAL_STEM).def \
	      > $(ABSTRACT_BAD_DIR)/$$fault.log; then \
	    echo "test-abstract: the check passed an abstract with the $$fault fault"; exit 1; fi; \
	  grep -E "$$pattern" $(ABSTRACT_BAD_DIR)/$$fault.log || \
	    { cat $(ABSTRACT_BAD_DIR)/$$fault.log; echo "test-abstract: the check failed for another reason"; exit 1; }; \
	done
	@echo "test-abstract: the check failed on each bad abstract as it must"

# route a scratch top to every signal pin of an abstract and feed its supply pins from TopMetal2 straps
# The router runs with four threads here, whatever the layout stages use.
ABSTRACT ?= $(HANDOFF_DIR)/$(DESIGN).lef
ABSTRACT_TRIAL_DIR := build/abstract_trial
ABSTRACT_TRIAL_OUT ?= $(ABSTRACT_TRIAL_DIR)/$(basename $(notdir $(ABSTRACT)))
ABSTRACT_TRIAL_ROUTER = $(PLACE_ROUTE)
abstract-trial test-abstract-trial: THREADS := 4

# Run the trial on abstract $(1) in a fresh folder $(2), keep its log and the router's warnings and errors.
define abstract_trial
	@rm -rf $(2) && mkdir -p $(2)
	@echo "$@: routing a scratch top to $(1), log in $(2)/trial.log"
	@status=0; \
	ABSTRACT=$(1) KIT=$(KIT) TRIAL=$(2) $(ABSTRACT_TRIAL_ROUTER) flow/abstract_trial.tcl > $(2)/trial.log 2>&1 || status=$$?; \
	grep -E '^\[(WARNING|ERROR)' $(2)/trial.log > $(2)/messages.rpt || true; \
	if [ -s $(2)/summary.rpt ]; then cat $(2)/summary.rpt; else tail -20 $(2)/trial.log; fi; \
	exit $$status
endef

abstract-trial:
	$(call require_files,$(ABSTRACT) $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef)
	$(call abstract_trial,$(ABSTRACT),$(ABSTRACT_TRIAL_OUT))

# the trial must fail on an abstract whose m_axis_tvalid pin lies 20 um inside the die, at that pin alone
# The inner make is named through TRIAL_MAKE, so that make -n prints the trial instead of running
# its dry run, which would pass and fail the test.
ABSTRACT_TRIAL_BAD := $(ABSTRACT_TRIAL_DIR)/bad/$(DESIGN)_inward.lef
TRIAL_MAKE = $(MAKE)
test-abstract-trial:
	$(call require_files,$(HANDOFF_DIR)/$(DESIGN).lef $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef)
	@mkdir -p $(dir $(ABSTRACT_TRIAL_BAD))
	tclsh tests/cases/abstract_bad/break_abstract.tcl inward $(HANDOFF_DIR)/$(DESIGN).lef $(ABSTRACT_TRIAL_BAD)
	@if $(TRIAL_MAKE) --no-print-directory abstract-trial ABSTRACT=$(ABSTRACT_TRIAL_BAD) \
	    ABSTRACT_TRIAL_OUT=$(ABSTRACT_TRIAL_DIR)/$(DESIGN)_inward; then \
	  echo "test-abstract-trial: the trial passed an abstract with a pin inside the die"; exit 1; fi
	@grep -Ex 'pins +[0-9]+ signal pins, [0-9]+ connected, 1 failed' $(ABSTRACT_TRIAL_DIR)/$(DESIGN)_inward/summary.rpt && \
	  grep -Ex 'failed +m_axis_tvalid' $(ABSTRACT_TRIAL_DIR)/$(DESIGN)_inward/summary.rpt || \
	  { echo "test-abstract-trial: the trial failed for another reason"; exit 1; }
	@echo "test-abstract-trial: the trial failed on the inward pin alone, as it must"

# hand-off constraints: each mode's case analysis, every clock at its level's period and every
# set_max_delay within its level's longest
# make handoff runs the check through its report. Each entry is the file, its mode and its level.
HANDOFF_SDC_CHECK := python3 scripts/check_handoff_sdc.py
HANDOFF_SDC_FILES := $(DESIGN)_func.sdc:func:$(DESIGN) $(DESIGN)_125_func.sdc:func:$(DESIGN)_125 \
  $(DESIGN)_shift.sdc:shift:$(DESIGN)
handoff_sdc_argument = --sdc $(HANDOFF_DIR)/$(word 1,$(1)) $(word 2,$(1)) signoff/$(word 3,$(1)).limits.toml
HANDOFF_SDC_ARGUMENTS := $(foreach entry,$(HANDOFF_SDC_FILES),$(call handoff_sdc_argument,$(subst :, ,$(entry))))

.PHONY: check-handoff-sdc test-handoff-sdc

$(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc: flow/handoff_sdc.tcl

$(REPORTS)/handoff_sdc.rpt: $(foreach entry,$(HANDOFF_SDC_FILES),$(HANDOFF_DIR)/$(firstword $(subst :, ,$(entry)))) \
  scripts/check_handoff_sdc.py design.json signoff/$(DESIGN).limits.toml signoff/$(DESIGN)_125.limits.toml
	@mkdir -p $(@D)
	$(HANDOFF_SDC_CHECK) $(HANDOFF_SDC_ARGUMENTS) | tee $@

handoff: $(REPORTS)/handoff_sdc.rpt

check-handoff-sdc:
	$(call require_files,$(foreach entry,$(HANDOFF_SDC_FILES),$(HANDOFF_DIR)/$(firstword $(subst :, ,$(entry)))))
	$(HANDOFF_SDC_CHECK) $(HANDOFF_SDC_ARGUMENTS)

# the check must pass a good functional file and fail on a functional file with the test ports
# freed, a 125 MHz file at 10 ns, a shift file with test_mode at 0, a file without reg_clk and a
# file with a command cut short, each for its own reason
HANDOFF_SDC_BAD := tests/cases/handoff_sdc_bad
HANDOFF_SDC_BAD_DIR := $(BUILD)/handoff_sdc_bad
HANDOFF_SDC_FAULTS := $(DESIGN)_func_freed.sdc:func:$(DESIGN):scan_en.has.no.case.analysis,.0.expected \
  $(DESIGN)_125_func_period.sdc:func:$(DESIGN)_125:clock.clk.has.period.10.0.ns,.8.0.ns.expected \
  $(DESIGN)_shift_test_mode.sdc:shift:$(DESIGN):test_mode.is.held.at.0,.1.expected \
  $(DESIGN)_func_no_reg_clk.sdc:func:$(DESIGN):clock.reg_clk.is.missing \
  $(DESIGN)_func_cut.sdc:func:$(DESIGN):cannot.read.line.45:
test-handoff-sdc:
	@mkdir -p $(HANDOFF_SDC_BAD_DIR)
	@$(HANDOFF_SDC_CHECK) --sdc $(HANDOFF_SDC_BAD)/$(DESIGN)_func_good.sdc func signoff/$(DESIGN).limits.toml \
	  > $(HANDOFF_SDC_BAD_DIR)/good.log || \
	  { cat $(HANDOFF_SDC_BAD_DIR)/good.log; echo "test-handoff-sdc: the check failed on the good file"; exit 1; }
	@echo "test-handoff-sdc: the check passed the good file"
	@for entry in $(HANDOFF_SDC_FAULTS); do \
	  file=$${entry%%:*}; rest=$${entry#*:}; mode=$${rest%%:*}; rest=$${rest#*:}; \
	  level=$${rest%%:*}; pattern=$${rest#*:}; \
	  if $(HANDOFF_SDC_CHECK) --sdc $(HANDOFF_SDC_BAD)/$$file $$mode signoff/$$level.limits.toml \
	      > $(HANDOFF_SDC_BAD_DIR)/$$file.log; then \
	    echo "test-handoff-sdc: the check passed $$file"; exit 1; fi; \
	  grep -E "^check_handoff_sdc: FAIL $$file: $$pattern" $(HANDOFF_SDC_BAD_DIR)/$$file.log || \
	    { cat $(HANDOFF_SDC_BAD_DIR)/$$file.log; echo "test-handoff-sdc: the check failed on $$file for another reason"; exit 1; }; \
	done
	@echo "test-handoff-sdc: the check failed on each bad file as it must"
