# Ponderosa-BLR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

DESIGN := blr
BUILD := build/$(DESIGN)
KIT := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

RTL := rtl/blr_pkg.sv $(filter-out rtl/blr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := flow/constraints/blr_func.sdc
SHIFT_SDC := flow/constraints/blr_shift.sdc
KIT_SOURCES := $(shell tclsh flow/setup_kit.tcl --sources)
NETLIST := $(SYNTH_DIR)/$(DESIGN)_synth.v
LAYOUT_COMMON := flow/tech.tcl flow/settings.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl $(KIT)/manifest.txt

export KIT
export RESULTS := $(LAYOUT_DIR)
export REPORTS
export NETLIST

.PHONY: all kit synth floorplan scan grid global_place detail_place flow ci-flow \
	check-withdrawn test-withdrawn check-floorplan test-floorplan-check check-placed \
	signoff-early equivalence clean FORCE

all: detail_place

# content stamps
# A stamp holds the sums of a stage's inputs and changes only when their content does, so a stage
# is redone for new content and never for a new date alone.
define stamp_inputs
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; sha256sum $(filter-out FORCE,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

# Run a stage with its own log and record its wall time and thread count.
define run_stage
	@mkdir -p $(LOGS)
	@echo "make: running $(1), log in $(LOGS)/$(1).log"
	@start=$$(date +%s.%N); status=0; \
	( $(2) ) > $(LOGS)/$(1).log 2>&1 || status=$$?; \
	end=$$(date +%s.%N); \
	printf '%-14s %8.1f s %3s threads  exit %s\n' $(1) $$(echo "$$end - $$start" | bc) $(THREADS) $$status \
	  | tee $(LOGS)/$(1).time; \
	if [ $$status -ne 0 ]; then tail -20 $(LOGS)/$(1).log; exit $$status; fi
endef

# technology
$(STAMPS)/kit.sum: flow/setup_kit.tcl flow/settings.tcl scripts/check_withdrawn_macro.tcl $(KIT_SOURCES) FORCE
	$(call stamp_inputs,$^)

$(KIT)/manifest.txt: $(STAMPS)/kit.sum
	$(call run_stage,kit,tclsh flow/setup_kit.tcl $(KIT))

kit: $(KIT)/manifest.txt

# synthesis
$(STAMPS)/synth.sum: $(KIT)/manifest.txt $(RTL) tools/synth.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl FORCE
	$(call stamp_inputs,$^,$(SYNTHESIS_VERSION) threads $(THREADS) rtl $(RTL))

$(NETLIST): $(STAMPS)/synth.sum
	@rm -rf $(SYNTH_DIR)
	$(call run_stage,synthesis,$(SYNTHESIZE) $(KIT) $(SYNTH_DIR) $(FUNC_SDC) $(RTL))
	tclsh scripts/check_withdrawn_macro.tcl $@

$(REPORTS)/cells_by_unit.txt: $(NETLIST) scripts/count_cells.tcl
	@mkdir -p $(REPORTS)
	tclsh scripts/count_cells.tcl $(NETLIST) $@ \
	  $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

synth: $(NETLIST) $(REPORTS)/cells_by_unit.txt

# layout stages
$(STAMPS)/floorplan.sum: $(NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/1_floorplan.def &: $(STAMPS)/floorplan.sum
	$(call run_stage,floorplan,$(PLACE_ROUTE) flow/floorplan.tcl)

$(STAMPS)/scan.sum: $(LAYOUT_DIR)/1_floorplan.odb flow/scan.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(LAYOUT_DIR)/2_scan.odb $(LAYOUT_DIR)/2_scan.def &: $(STAMPS)/scan.sum
	$(call run_stage,scan,$(PLACE_ROUTE) flow/scan.tcl)

$(STAMPS)/grid.sum: $(LAYOUT_DIR)/2_scan.odb flow/grid.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(LAYOUT_DIR)/3_grid.odb $(LAYOUT_DIR)/3_grid.def &: $(STAMPS)/grid.sum
	$(call run_stage,grid,$(PLACE_ROUTE) flow/grid.tcl)

$(STAMPS)/global_place.sum: $(LAYOUT_DIR)/3_grid.odb flow/global_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_DIR)/4_global_place.def $(LAYOUT_DIR)/4_global_place.v &: $(STAMPS)/global_place.sum
	$(call run_stage,global_place,$(PLACE_ROUTE) flow/global_place.tcl)

$(STAMPS)/detail_place.sum: $(LAYOUT_DIR)/4_global_place.odb flow/detail_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(LAYOUT_DIR)/5_detail_place.odb $(LAYOUT_DIR)/5_detail_place.def $(LAYOUT_DIR)/5_detail_place.v &: $(STAMPS)/detail_place.sum
	$(call run_stage,detail_place,$(PLACE_ROUTE) flow/detail_place.tcl)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan: $(LAYOUT_DIR)/2_scan.odb
grid: $(LAYOUT_DIR)/3_grid.odb
global_place: $(LAYOUT_DIR)/4_global_place.odb
detail_place: $(LAYOUT_DIR)/5_detail_place.odb $(REPORTS)/cells_by_unit.txt
flow: detail_place check-withdrawn check-floorplan

# checks of the placed design
check-placed: $(LAYOUT_DIR)/4_global_place.odb flow/check_placed.tcl
	$(call run_stage,check_placed,$(PLACE_ROUTE) flow/check_placed.tcl)

check-withdrawn: $(NETLIST) $(LAYOUT_DIR)/4_global_place.def
	tclsh scripts/check_withdrawn_macro.tcl $(NETLIST) $(wildcard $(LAYOUT_DIR)/*.def)

check-floorplan: $(LAYOUT_DIR)/4_global_place.def scripts/check_floorplan.tcl
	DEF=$(LAYOUT_DIR)/4_global_place.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

signoff-early: $(LAYOUT_DIR)/4_global_place.def
	signoff run signoff/$(DESIGN).toml --early $(LAYOUT_DIR)/4_global_place.def

# CI-sized flow: synthesis through global placement and the checks on its result
ci-flow: synth $(LAYOUT_DIR)/4_global_place.def check-placed check-withdrawn check-floorplan

# the checks must fail on these inputs
test-withdrawn:
	@if tclsh scripts/check_withdrawn_macro.tcl tests/cases/withdrawn_macro/blr_withdrawn.v; then \
	  echo "test-withdrawn: the check passed a netlist with the withdrawn macro"; exit 1; \
	else echo "test-withdrawn: the check failed as it must"; fi

test-floorplan-check: $(KIT)/manifest.txt
	@if DEF=tests/cases/floorplan_bad/blr_bad.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl; then \
	  echo "test-floorplan-check: the check passed a bad floorplan"; exit 1; \
	else echo "test-floorplan-check: the check failed as it must"; fi

# equivalence of a layout stage's netlist with the RTL
# CI proves the netlist of global placement, its last stage: make equivalence EQUIVALENCE_STAGE=4_global_place
EQUIVALENCE_STAGE ?= 5_detail_place
equivalence: $(LAYOUT_DIR)/$(EQUIVALENCE_STAGE).odb
	$(call run_stage,equivalence,$(PROVE_EQUIVALENCE) $(BUILD)/equivalence $(LAYOUT_DIR)/$(EQUIVALENCE_STAGE).v $(SYNTH_DIR)/stages $(RTL))

clean:
	rm -rf $(BUILD)

# continuous integration
include scripts/ci.mk
