# Ponderosa-BLR build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include scripts/identity.mk

DESIGN := blr
BUILD := build/$(DESIGN)
KIT := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
FINAL_DIR := $(BUILD)/final
HANDOFF_DIR := $(BUILD)/handoff

RTL := rtl/blr_pkg.sv $(filter-out rtl/blr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := flow/constraints/blr_func.sdc
SHIFT_SDC := flow/constraints/blr_shift.sdc
KIT_SOURCES := $(shell tclsh flow/setup_kit.tcl --sources)
NETLIST := $(SYNTH_DIR)/$(DESIGN)_synth.v
LAYOUT_COMMON := flow/tech.tcl flow/settings.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl $(KIT)/manifest.txt
ROUTE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl $(SHIFT_SDC)
FINAL_STEM := $(FINAL_DIR)/$(DESIGN)_final
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
# The SRAM's layout holds empty placeholder cells.
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# speed grade of the flow
# The layout closes at the 125 MHz grade, and the 100 MHz grade follows on the same layout, since
# every clk path gains 2.0 ns. Sign-off sets the period of each level itself.
export CLK_PERIOD := 8.0

# placement seed: the flow's is 1, and the seed runs of a configuration give others
export PLACEMENT_SEED ?= 1

export KIT
export RESULTS := $(LAYOUT_DIR)
export REPORTS
export NETLIST
export FINAL := $(FINAL_DIR)
export HANDOFF := $(HANDOFF_DIR)

.PHONY: all kit synth floorplan scan grid global_place detail_place flow ci-flow \
	check-withdrawn test-withdrawn check-floorplan test-floorplan-check check-placed \
	signoff-early equivalence clean FORCE \
	cts global_route detail_route finish gds final_timing fetch_paths clock_arrivals picture layout handoff eco spare spare-picture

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
	$(call stamp_inputs,$^,$(SYNTHESIS_VERSION) threads $(THREADS) period $(CLK_PERIOD) rtl $(RTL))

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
$(STAMPS)/floorplan.sum: $(NETLIST) flow/floorplan.tcl flow/blr_pins.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS) period $(CLK_PERIOD))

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

$(STAMPS)/global_place.sum: $(LAYOUT_DIR)/3_grid.odb flow/global_place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS) seed $(PLACEMENT_SEED))

$(LAYOUT_DIR)/4_global_place.odb $(LAYOUT_DIR)/4_global_place.def $(LAYOUT_DIR)/4_global_place.v \
  $(LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/scan_stitched.v &: $(STAMPS)/global_place.sum
	$(call run_stage,global_place,$(PLACE_ROUTE) flow/global_place.tcl)

$(STAMPS)/detail_place.sum: $(LAYOUT_DIR)/4_global_place.odb flow/detail_place.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(LAYOUT_DIR)/5_detail_place.odb $(LAYOUT_DIR)/5_detail_place.def $(LAYOUT_DIR)/5_detail_place.v &: $(STAMPS)/detail_place.sum
	$(call run_stage,detail_place,$(PLACE_ROUTE) flow/detail_place.tcl)

$(STAMPS)/cts.sum: $(LAYOUT_DIR)/5_detail_place.odb flow/cts.tcl $(ROUTE_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS) $(CTS_TOOL_OPTIONS))

$(LAYOUT_DIR)/6_cts.odb $(LAYOUT_DIR)/6_cts.def &: $(STAMPS)/cts.sum
	$(call run_stage,cts,$(PLACE_ROUTE) flow/cts.tcl)

$(STAMPS)/global_route.sum: $(LAYOUT_DIR)/6_cts.odb flow/global_route.tcl $(ROUTE_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(LAYOUT_DIR)/7_global_route.odb $(LAYOUT_DIR)/7_global_route.def &: $(STAMPS)/global_route.sum
	$(call run_stage,global_route,$(PLACE_ROUTE) flow/global_route.tcl)

$(STAMPS)/detail_route.sum: $(LAYOUT_DIR)/7_global_route.odb flow/detail_route.tcl $(ROUTE_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(LAYOUT_DIR)/8_detail_route.odb $(LAYOUT_DIR)/8_detail_route.def &: $(STAMPS)/detail_route.sum
	$(call run_stage,detail_route,$(PLACE_ROUTE) flow/detail_route.tcl)

# routed database, its parasitics and timing
$(STAMPS)/finish.sum: $(LAYOUT_DIR)/8_detail_route.odb flow/finish.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(LAYOUT_DIR)/9_finish.odb $(LAYOUT_DIR)/9_finish.def $(LAYOUT_DIR)/9_finish.v &: $(STAMPS)/finish.sum
	$(call run_stage,finish,$(PLACE_ROUTE) flow/finish.tcl)

$(STAMPS)/finish_timing.sum: $(LAYOUT_DIR)/9_finish.odb flow/final_timing.tcl $(ROUTE_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(REPORTS)/9_finish_summary.rpt $(LAYOUT_DIR)/9_finish_slow.spef $(LAYOUT_DIR)/9_finish_typical.spef \
  $(LAYOUT_DIR)/9_finish_fast.spef &: $(STAMPS)/finish_timing.sum
	$(call run_stage,finish_timing,LAYOUT=$(LAYOUT_DIR)/9_finish TIMING_STAGE=9_finish $(PLACE_ROUTE) flow/final_timing.tcl)

# timing ECO on the extracted parasitics, which writes the final database, DEF and netlist
$(STAMPS)/eco.sum: $(LAYOUT_DIR)/9_finish.odb $(LAYOUT_DIR)/9_finish_slow.spef $(LAYOUT_DIR)/9_finish_fast.spef flow/eco.tcl $(ROUTE_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(LAYOUT_DIR)/10_eco.odb $(LAYOUT_DIR)/10_eco.def $(LAYOUT_DIR)/10_eco.v &: $(STAMPS)/eco.sum
	$(call run_stage,eco,$(PLACE_ROUTE) flow/eco.tcl)

# spare cell clusters in the filler sites of the ECO stage's routed layout, which write the final
# database, DEF and netlist. The router may move a few of the ECO stage's wires where a tie net needs
# the track, and the report lists each one. The comparison fails beyond 20 such nets, a stage that
# disturbs the layout widely, and on any net removed.
SPARE_REROUTE_LIMIT := 20

$(STAMPS)/spare.sum: $(LAYOUT_DIR)/10_eco.odb $(LAYOUT_DIR)/10_eco.def flow/spare.tcl scripts/spare_sites.py \
  scripts/compare_routes.py $(LAYOUT_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(FINAL_STEM).odb $(FINAL_STEM).def $(FINAL_STEM).v $(LAYOUT_DIR)/11_spare.odb $(LAYOUT_DIR)/11_spare.def \
  $(LAYOUT_DIR)/11_spare.v $(REPORTS)/spare_sites.rpt $(REPORTS)/spare_routes.rpt &: $(STAMPS)/spare.sum
	python3 scripts/spare_sites.py $(LAYOUT_DIR)/10_eco.def $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/sg13g2_tech.lef \
	  $(LAYOUT_DIR)/spare_plan.tcl $(REPORTS)/spare_sites.rpt
	$(call run_stage,spare,$(PLACE_ROUTE) flow/spare.tcl)
	python3 scripts/compare_routes.py $(LAYOUT_DIR)/10_eco.def $(LAYOUT_DIR)/11_spare.def $(REPORTS)/spare_routes.rpt \
	  --added-prefix spare_ --max-rerouted $(SPARE_REROUTE_LIMIT)

# GDS, the cells' and the SRAM's layouts merged into the routed DEF
$(STAMPS)/gds.sum: $(FINAL_STEM).def scripts/merge_gds.py $(KIT)/manifest.txt $(KLAYOUT_TECH) FORCE
	$(call stamp_inputs,$^,$(shell klayout -v))

$(FINAL_STEM).gds: $(STAMPS)/gds.sum
	$(call run_stage,gds,klayout -zz -r scripts/merge_gds.py -rd def=$(FINAL_STEM).def -rd out=$@ -rd top=$(DESIGN) \
	  -rd tech=$(KLAYOUT_TECH) -rd allow_empty='$(SRAM_EMPTY_CELLS)' \
	  -rd lefs="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef" \
	  -rd gds="$(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/$(SRAM).gds")
	tclsh scripts/check_withdrawn_macro.tcl $@

# extracted parasitics and timing of the final layout in both modes at both corners
$(STAMPS)/final_timing.sum: $(FINAL_STEM).odb flow/final_timing.tcl $(ROUTE_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(REPORTS)/11_final_summary.rpt $(FINAL_STEM)_slow.spef $(FINAL_STEM)_typical.spef \
  $(FINAL_STEM)_fast.spef &: $(STAMPS)/final_timing.sum
	$(call run_stage,final_timing,LAYOUT=$(FINAL_STEM) TIMING_STAGE=11_final $(PLACE_ROUTE) flow/final_timing.tcl)

# clock arrival at each SRAM and its read registers, one session a corner
ARRIVAL_CORNERS := slow typical fast
ARRIVAL_REPORTS := $(foreach corner,$(ARRIVAL_CORNERS),$(REPORTS)/clock_arrivals_$(corner).rpt)

$(REPORTS)/clock_arrivals_%.rpt: $(REPORTS)/11_final_summary.rpt flow/clock_arrivals.tcl flow/settings.tcl $(FUNC_SDC)
	$(call run_stage,arrivals_$*,LAYOUT=$(FINAL_STEM) ARRIVAL_CORNER=$* $(PLACE_ROUTE) flow/clock_arrivals.tcl)

clock_arrivals: $(ARRIVAL_REPORTS)

# fetch path slack of the final layout, stage by stage
$(STAMPS)/fetch_paths.sum: $(REPORTS)/11_final_summary.rpt flow/fetch_paths.tcl $(ROUTE_COMMON) FORCE
	$(call stamp_inputs,$^,$(LAYOUT_VERSION) threads $(THREADS))

$(REPORTS)/fetch_paths.rpt: $(STAMPS)/fetch_paths.sum
	$(call run_stage,fetch_paths,LAYOUT=$(FINAL_STEM) $(PLACE_ROUTE) flow/fetch_paths.tcl)

# layout picture
PICTURE_WIDTH := 480
$(FINAL_STEM).png: $(FINAL_STEM).def scripts/layout_picture.tcl
	DEF=$< PNG=$@ WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl

# map of the spare cell clusters: the macros and spare cells alone
$(FINAL_DIR)/$(DESIGN)_spares.png: $(FINAL_STEM).def scripts/spare_def.py scripts/layout_picture.tcl
	python3 scripts/spare_def.py $< $(FINAL_DIR)/$(DESIGN)_spares.def
	DEF=$(FINAL_DIR)/$(DESIGN)_spares.def PNG=$@ WIDTH=960 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash scripts/layout_picture.tcl

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan: $(LAYOUT_DIR)/2_scan.odb
grid: $(LAYOUT_DIR)/3_grid.odb
global_place: $(LAYOUT_DIR)/4_global_place.odb
detail_place: $(LAYOUT_DIR)/5_detail_place.odb $(REPORTS)/cells_by_unit.txt
flow: detail_place check-withdrawn check-floorplan
cts: $(LAYOUT_DIR)/6_cts.odb
global_route: $(LAYOUT_DIR)/7_global_route.odb
detail_route: $(LAYOUT_DIR)/8_detail_route.odb
finish: $(REPORTS)/9_finish_summary.rpt
eco: $(LAYOUT_DIR)/10_eco.odb
spare: $(FINAL_STEM).odb
gds: $(FINAL_STEM).gds
final_timing: $(REPORTS)/11_final_summary.rpt
picture: $(FINAL_STEM).png
spare-picture: $(FINAL_DIR)/$(DESIGN)_spares.png
fetch_paths: $(REPORTS)/fetch_paths.rpt
layout: gds final_timing fetch_paths clock_arrivals picture

# hand-off views
# Each corner's timing model comes from a session with that corner's views alone.
HANDOFF_CORNERS := slow typical fast
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _func.sdc _shift.sdc _pin_order.cfg \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(FINAL_STEM).odb $(FINAL_STEM)_%.spef flow/handoff.tcl $(FUNC_SDC)
	$(call run_stage,handoff_$*,HANDOFF_CORNER=$* $(PLACE_ROUTE) flow/handoff.tcl)

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc \
  $(HANDOFF_DIR)/$(DESIGN)_pin_order.cfg &: $(FINAL_STEM).odb flow/abstract.tcl $(ROUTE_COMMON)
	$(call run_stage,abstract,$(PLACE_ROUTE) flow/abstract.tcl)

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_STEM).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL_STEM).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(FINAL_STEM)_%.spef
	@mkdir -p $(@D)
	cp $< $@

# record of the rebank: macros, bank map, fetch-path slack and the search for the withdrawn macro
# The record searches its prerequisites but the report, the package and the script, and every file of the
# hand-off folder. A view that another rule writes there, other than one made from the record, must also
# be a prerequisite of the record.
$(HANDOFF_DIR)/$(DESIGN)_rebank.rst: $(FINAL_STEM).v $(FINAL_STEM).def $(FINAL_STEM).gds $(HANDOFF_VIEWS) \
  $(REPORTS)/fetch_paths.rpt rtl/blr_pkg.sv scripts/rebank_record.py
	@mkdir -p $(@D)
	python3 scripts/rebank_record.py --package rtl/blr_pkg.sv --def $(FINAL_STEM).def \
	  --fetch $(REPORTS)/fetch_paths.rpt --handoff $(HANDOFF_DIR) --output $@ \
	  $(filter-out $(REPORTS)/fetch_paths.rpt rtl/blr_pkg.sv scripts/rebank_record.py,$^)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(DESIGN)_rebank.rst
	@ls -l $(HANDOFF_VIEWS) $(HANDOFF_DIR)/$(DESIGN)_rebank.rst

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

# The placed design with one of the placer's cells moved into a macro must fail on that item alone,
# and with one repair buffer moved there instead it must pass, with the buffer counted apart.
FLOORPLAN_BAD_DIR := $(BUILD)/floorplan_bad
test-floorplan-check: $(KIT)/manifest.txt $(LAYOUT_DIR)/4_global_place.def
	@if DEF=tests/cases/floorplan_bad/blr_bad.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl; then \
	  echo "test-floorplan-check: the check passed a bad floorplan"; exit 1; \
	else echo "test-floorplan-check: the check failed as it must"; fi
	@mkdir -p $(FLOORPLAN_BAD_DIR)
	python3 tests/cases/floorplan_bad/move_into_macro.py $(LAYOUT_DIR)/4_global_place.def $(FLOORPLAN_BAD_DIR)/placer.def placer
	@if DEF=$(FLOORPLAN_BAD_DIR)/placer.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_BAD_DIR)/placer.log 2>&1; then \
	  echo "test-floorplan-check: the check passed a placed cell in a macro"; exit 1; fi
	@grep -q '^check_floorplan: FAIL 1 cells centred deep in a macro' $(FLOORPLAN_BAD_DIR)/placer.log && \
	  grep -q '^check_floorplan: FAIL (1)' $(FLOORPLAN_BAD_DIR)/placer.log || \
	  { cat $(FLOORPLAN_BAD_DIR)/placer.log; echo "test-floorplan-check: the check failed for another reason"; exit 1; }
	@echo "test-floorplan-check: the check failed on the placed cell in a macro alone, as it must"
	python3 tests/cases/floorplan_bad/move_into_macro.py $(LAYOUT_DIR)/4_global_place.def $(FLOORPLAN_BAD_DIR)/repair.def repair
	@DEF=$(FLOORPLAN_BAD_DIR)/repair.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_BAD_DIR)/repair.log 2>&1 || \
	  { cat $(FLOORPLAN_BAD_DIR)/repair.log; echo "test-floorplan-check: the check failed on a repair buffer in a macro"; exit 1; }
	@echo "test-floorplan-check: the check counted the repair buffer in a macro apart and passed"

# equivalence of a layout stage's netlist with the RTL
# CI proves the netlist of global placement, its last stage: make equivalence EQUIVALENCE_STAGE=4_global_place
EQUIVALENCE_STAGE ?= 5_detail_place
equivalence: $(LAYOUT_DIR)/$(EQUIVALENCE_STAGE).odb
	$(call run_stage,equivalence,$(PROVE_EQUIVALENCE) $(BUILD)/equivalence $(LAYOUT_DIR)/$(EQUIVALENCE_STAGE).v $(SYNTH_DIR)/stages $(RTL))

clean:
	rm -rf $(BUILD)

# continuous integration
include scripts/ci.mk
include scripts/checks.mk
include scripts/signoff.mk
include scripts/power.mk
include scripts/handoff.mk
include scripts/releases.mk
include scripts/reset_start.mk
include scripts/spare_trial.mk

# clock arrivals of each layout stage at each corner, and hold padding on the register port's
# crossings in scan shift
# CLOCK_REPORT_FROM is a build folder with kit/, layout/ and final/; release 1.3's is
# build/releases/1.3/build/blr.
CLOCK_REPORT_FROM ?= $(BUILD)
CLOCK_REPORT_NAME ?= current
CLOCK_REPORT_DIR := $(REPORTS)/clock_report/$(CLOCK_REPORT_NAME)
CLOCK_REPORT_STAGES := 6_cts 7_global_route 8_detail_route 9_finish final
CLOCK_REPORT_CORNERS := slow typical fast

.PHONY: clock-report
clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@from=$(CLOCK_REPORT_FROM); \
	for stage in $(CLOCK_REPORT_STAGES); do \
	  for corner in $(CLOCK_REPORT_CORNERS); do \
	    case $$stage in \
	      6_cts|7_global_route) layout=$$from/layout/$$stage; parasitics=placement ;; \
	      8_detail_route) layout=$$from/layout/$$stage; parasitics=extract ;; \
	      9_finish) layout=$$from/layout/$$stage; parasitics=$$from/layout/9_finish_$$corner.spef ;; \
	      final) layout=$$from/final/$(DESIGN)_final; parasitics=$$from/final/$(DESIGN)_final_$$corner.spef ;; \
	    esac; \
	    KIT=$$from/kit LAYOUT=$$layout STAGE=$$stage CORNER=$$corner PARASITICS=$$parasitics \
	      OUT=$(CLOCK_REPORT_DIR)/$${stage}_$$corner.rpt $(PLACE_ROUTE) flow/clock_report.tcl \
	      > $(CLOCK_REPORT_DIR)/$${stage}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done; \
	status=0; \
	for stage in $(CLOCK_REPORT_STAGES); do for corner in $(CLOCK_REPORT_CORNERS); do \
	  test -s $(CLOCK_REPORT_DIR)/$${stage}_$$corner.rpt || \
	    { tail -5 $(CLOCK_REPORT_DIR)/$${stage}_$$corner.log; echo "clock-report: $$stage at $$corner failed"; status=1; }; \
	done; done; \
	KIT=$$from/kit LAYOUT=$$from/final/$(DESIGN)_final PARASITICS=$$from/final/$(DESIGN)_final_fast.spef \
	  OUT=$(CLOCK_REPORT_DIR)/crossing_padding.rpt $(PLACE_ROUTE) flow/crossing_padding.tcl \
	  > $(CLOCK_REPORT_DIR)/crossing_padding.log 2>&1 || { tail -5 $(CLOCK_REPORT_DIR)/crossing_padding.log; status=1; }; \
	test $$status -eq 0 && python3 scripts/clock_summary.py $(CLOCK_REPORT_DIR) | tee $(CLOCK_REPORT_DIR)/summary.rst
