# Static IR drop for the chip's supply straps

IR_THREADS := 4
IR_ASSUMED_OUT := $(SIGNOFF_OUT)/ir_assumed
IR_SPARSE_OUT := $(SIGNOFF_OUT)/ir_sparse
FEED_DIR := $(BUILD)/feed
FEED_FILES := $(DESIGN)_power $(DESIGN)_power_sparse

.PHONY: power-sources check-power-sources ir-assumed ir-sparse ir-sensitivity test-ir-sensitivity

# write the feed points of both chip grids from the routed DEF
# FEED_OUT is signoff/ to renew the committed files after the grid or the outline changes.
FEED_OUT ?= signoff
power-sources:
	@test -f $(FINAL_STEM).def || { echo "power-sources: no routed DEF $(FINAL_STEM).def"; exit 1; }
	@mkdir -p $(FEED_OUT)
	python3 scripts/power_sources.py $(FINAL_STEM).def $(FEED_OUT)/$(DESIGN)_power.toml
	python3 scripts/power_sources.py --every 2 $(FINAL_STEM).def $(FEED_OUT)/$(DESIGN)_power_sparse.toml

# compare the committed feed points with the straps of the routed DEF
check-power-sources:
	$(MAKE) power-sources FEED_OUT=$(FEED_DIR)
	@for name in $(FEED_FILES); do \
	  if ! cmp -s $(FEED_DIR)/$$name.toml signoff/$$name.toml; then \
	    echo "check-power-sources: signoff/$$name.toml does not match $(FINAL_STEM).def, renew it with make power-sources"; \
	    exit 1; \
	  fi; \
	done
	@echo "check-power-sources: both feed files match the routed DEF"

# Run power and drop on whatever the build holds, without remaking the layout. A failing verdict
# is left to the report script, because the limit binds the assumed grid only.
define ir_run
	@mkdir -p $(LOGS)
	@rm -f $(3)/report.json
	@echo "make: running $(1), log in $(LOGS)/$(1).log"
	@start=$$(date +%s); status=0; \
	signoff run $(2) --only power,ir -j $(IR_THREADS) --out $(3) 2>&1 | tee $(LOGS)/$(1).log || status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, signoff exit $$status" | tee $(LOGS)/$(1).time; \
	if [ $$status -gt 1 ]; then echo "$(1): the sign-off command could not run"; exit $$status; fi
endef

# Both grids are judged at the 125 MHz grade, whose power is the higher.
ir-assumed: check-power-sources
	$(call ir_run,ir_assumed,signoff/$(DESIGN)_125.toml,$(IR_ASSUMED_OUT))

ir-sparse: check-power-sources
	$(call ir_run,ir_sparse,signoff/$(DESIGN)_125_sparse_feed.toml,$(IR_SPARSE_OUT))

# worst drop of each net on both grids; make -j 2 runs the two in parallel
ir-sensitivity: ir-assumed ir-sparse
	@mkdir -p $(REPORTS)
	python3 scripts/ir_sensitivity.py $(IR_ASSUMED_OUT)/report.json $(IR_SPARSE_OUT)/report.json $(REPORTS)/ir_sensitivity.rpt

# the report must fail on a sparse run without the VSS drop
test-ir-sensitivity:
	@mkdir -p $(BUILD)
	@if python3 scripts/ir_sensitivity.py tests/cases/ir_sensitivity_bad/assumed.json \
	    tests/cases/ir_sensitivity_bad/sparse.json $(BUILD)/ir_sensitivity_bad.rpt > $(BUILD)/ir_sensitivity_bad.log 2>&1; then \
	  echo "test-ir-sensitivity: the report passed a run without the VSS drop"; exit 1; \
	elif grep -q "no drop figure for VSS" $(BUILD)/ir_sensitivity_bad.log; then \
	  echo "test-ir-sensitivity: the report failed as it must"; \
	else cat $(BUILD)/ir_sensitivity_bad.log; echo "test-ir-sensitivity: the report failed for another reason"; exit 1; fi

# Power split and activity duty

POWER_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
POWER_RUN ?= $(SIGNOFF_OUT)/$(DESIGN)
POWER_NETLIST ?= $(FINAL_STEM).v
POWER_DUTY ?=
POWER_REFERENCE ?=
POWER_SPLIT = python3 scripts/power_split.py $(foreach lib,$(POWER_LIBS),--lib $(lib))

.PHONY: power-split test-power-split duty power-1080p60

# split the power check of a run by unit and class
# POWER_RUN names the sign-off folder of the power check, POWER_NETLIST the netlist it measured,
# POWER_DUTY a duty table from make duty for the lever estimates, and POWER_REFERENCE the duty
# table of the netlist's own RTL where POWER_DUTY comes from a later commit.
POWER_SPLIT_NAME ?= power_split
power-split:
	@mkdir -p $(REPORTS)
	$(POWER_SPLIT) $(if $(POWER_DUTY),--duty $(POWER_DUTY)) $(if $(POWER_REFERENCE),--reference-duty $(POWER_REFERENCE)) \
	  $(POWER_NETLIST) $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/report.json \
	  | tee $(REPORTS)/$(POWER_SPLIT_NAME).txt

# the split must fail on a flop clocked through logic
test-power-split:
	@mkdir -p $(BUILD)
	@if $(POWER_SPLIT) tests/cases/power_split_bad/netlist.v tests/cases/power_split_bad/instances.tsv \
	    tests/cases/power_split_bad/report.json > $(BUILD)/power_split_bad.log 2>&1; then \
	  echo "test-power-split: the split passed a flop clocked through an AND gate"; exit 1; \
	elif grep -q "neither a buffer nor a clock gate" $(BUILD)/power_split_bad.log; then \
	  echo "test-power-split: the split failed as it must"; \
	else cat $(BUILD)/power_split_bad.log; echo "test-power-split: the split failed for another reason"; exit 1; fi

# Run the workload on the RTL of one commit with a full dump, and measure the load duty of every
# register and the enable duty of every clock gate. The RTL is taken from the commit, never from
# the work tree, so that edits in progress are not measured.
DUTY_COMMIT ?= HEAD
DUTY_THREADS := 4
DUTY_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
DUTY_MEMORIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
duty:
	@commit=$$(git rev-parse --short $(DUTY_COMMIT)); dir=$(BUILD)/duty/$$commit; \
	echo "duty: RTL of commit $$commit in $$dir"; \
	mkdir -p $$dir/src $(REPORTS); \
	git archive $$commit rtl tb tests/cases design.json | tar -x -C $$dir/src; \
	files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$dir/src/design.json); \
	if [ ! -x $$dir/obj/bench ]; then \
	  echo "duty: building the testbench with the dump, log in $$dir/build.log"; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --trace \
	    --x-initial unique --x-assign unique -j $(DUTY_THREADS) --Mdir $$dir/obj --top-module blr_tb -o bench \
	    -I$$dir/src/rtl scripts/duty.vlt $(DUTY_CELLS)/sg13g2_udp.v $(DUTY_CELLS)/sg13g2_stdcell.v \
	    $(DUTY_MEMORIES)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(DUTY_MEMORIES)/$(SRAM).v \
	    $$(for file in $$files; do echo $$dir/src/$$file; done) $$dir/src/tb/blr_tb.sv scripts/duty_dump.sv \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	fi; \
	echo "duty: running the workload, log in $$dir/run.log"; \
	( cd $$dir/src && ../obj/bench +verilator+seed+1 +test=workload +cases=tests/cases +dump=../workload.vcd ) \
	  > $$dir/run.log 2>&1 || { tail -20 $$dir/run.log; exit 1; }; \
	grep -q '^BENCH PASS' $$dir/run.log || { tail -20 $$dir/run.log; echo "duty: the workload did not pass"; exit 1; }; \
	python3 scripts/duty.py --rtl $$dir/src/rtl --commit $$commit --tsv $$dir/duty.tsv $$dir/workload.vcd $$dir/duty.txt; \
	cp $$dir/duty.txt $$dir/duty.tsv $(REPORTS)/; \
	echo "duty: report in $(REPORTS)/duty.txt, table for the estimates in $$dir/duty.tsv"

# power at 125 MHz on the 1080p60 lines, beside the workload's
POWER_1080P60_OUT := $(SIGNOFF_OUT)/power_1080p60
power-1080p60:
	signoff run signoff/$(DESIGN)_125_1080p60.toml --only power --out $(POWER_1080P60_OUT)
	@python3 -c 'import json, sys; print("power-1080p60: %.3f mW" % json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(POWER_1080P60_OUT)/report.json
