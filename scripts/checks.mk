# Four-state and scan shift checks

# SIMULATE, the four-state simulator command, comes from the tool settings.
XCHECK_NETLIST ?= build/blr/synth/blr_synth.v
SCAN_CHAINS ?= build/blr/layout/scan_chains.txt
SCAN_NETLIST ?= build/blr/layout/scan_stitched.v

.PHONY: xcheck xcheck-selftest scan-shift scan-shift-selftest

# no control output unknown after reset, on the RTL and on a netlist
XCHECK_DESIGN ?= design.json
xcheck: $(XCHECK_NETLIST)
	DESIGN_JSON=$(XCHECK_DESIGN) SIMULATE='$(SIMULATE)' scripts/xcheck.sh rtl
	SIMULATE='$(SIMULATE)' scripts/xcheck.sh netlist $(XCHECK_NETLIST)

# the check must fail on RTL and on a netlist that each leave one control flop without reset
xcheck-selftest: $(XCHECK_NETLIST)
	SIMULATE='$(SIMULATE)' scripts/xcheck.sh selftest $(XCHECK_NETLIST)

# shift through every chain of the stitched netlist
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	SIMULATE='$(SIMULATE)' tclsh scripts/scan_shift.tcl check $(SCAN_NETLIST) $(SCAN_CHAINS)

# the check must fail on a chain list with one flop dropped
scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS)
	SIMULATE='$(SIMULATE)' tclsh scripts/scan_shift.tcl selftest $(SCAN_NETLIST) $(SCAN_CHAINS)

# the clock summary must pass a complete set of reports and fail on an unread line, a missing bank
# and a missing padding direction, each for its own reason
CLOCK_SUMMARY_BAD_DIR := $(BUILD)/clock_summary_bad
CLOCK_SUMMARY_FAULTS := unread_line:cannot.read missing_bank:has.banks missing_direction:lacks.a.direction
.PHONY: test-clock-summary
test-clock-summary:
	python3 tests/cases/clock_summary_bad/write_reports.py $(CLOCK_SUMMARY_BAD_DIR)
	@python3 scripts/clock_summary.py $(CLOCK_SUMMARY_BAD_DIR)/good > $(CLOCK_SUMMARY_BAD_DIR)/good.log || \
	  { cat $(CLOCK_SUMMARY_BAD_DIR)/good.log; echo "test-clock-summary: the summary failed on complete reports"; exit 1; }
	@echo "test-clock-summary: the summary read the complete reports"
	@for entry in $(CLOCK_SUMMARY_FAULTS); do \
	  fault=$${entry%%:*}; pattern=$${entry#*:}; \
	  if python3 scripts/clock_summary.py $(CLOCK_SUMMARY_BAD_DIR)/$$fault > $(CLOCK_SUMMARY_BAD_DIR)/$$fault.log; then \
	    echo "test-clock-summary: the summary passed reports with the $$fault fault"; exit 1; fi; \
	  grep -E "^clock_summary: FAIL, .*$$pattern" $(CLOCK_SUMMARY_BAD_DIR)/$$fault.log || \
	    { cat $(CLOCK_SUMMARY_BAD_DIR)/$$fault.log; echo "test-clock-summary: the summary failed for another reason"; exit 1; }; \
	done
	@echo "test-clock-summary: the summary failed on each bad set as it must"

# The floorplan check must fail on a spare flop clocked off the chains, an unused spare flop on a
# chain and one with its reset released, each for its own reason.
FLOORPLAN_SPARES_BAD_DIR := $(BUILD)/floorplan_spares_bad
FLOORPLAN_SPARES_FAULTS := live_clock_off_chain:spare.flop.spare_.+_dff...net.clk.+has.a.live.clock.and.is.off.the.chains \
  unused_on_chain:unused.spare.flop.spare_.+_dff...clock.tied.low..sits.on.chain.. \
  reset_released:unused.spare.flop.spare_.+_dff...clock.tied.low..has.its.reset.released
.PHONY: test-floorplan-spares
test-floorplan-spares:
	$(call require_files,$(FINAL_STEM).def $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/$(SRAM).lef)
	@mkdir -p $(FLOORPLAN_SPARES_BAD_DIR)
	@for entry in $(FLOORPLAN_SPARES_FAULTS); do \
	  fault=$${entry%%:*}; pattern=$${entry#*:}; \
	  echo "test-floorplan-spares: $$fault fault"; \
	  KIT=$(KIT) DEF=$(FINAL_STEM).def FAULT_DEF=$(FLOORPLAN_SPARES_BAD_DIR)/$$fault.def \
	    openroad -exit -no_init -no_splash tests/faults/spare_flops/$$fault.tcl > $(FLOORPLAN_SPARES_BAD_DIR)/$$fault.build.log 2>&1 && \
	    test -s $(FLOORPLAN_SPARES_BAD_DIR)/$$fault.def || \
	    { cat $(FLOORPLAN_SPARES_BAD_DIR)/$$fault.build.log; echo "test-floorplan-spares: the $$fault layout was not built"; exit 1; }; \
	  grep '^spare_flops: ' $(FLOORPLAN_SPARES_BAD_DIR)/$$fault.build.log; \
	  if DEF=$(FLOORPLAN_SPARES_BAD_DIR)/$$fault.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl \
	      > $(FLOORPLAN_SPARES_BAD_DIR)/$$fault.log 2>&1; then \
	    echo "test-floorplan-spares: the check passed a layout with the $$fault fault"; exit 1; fi; \
	  test "$$(grep -c '^check_floorplan: FAIL ' $(FLOORPLAN_SPARES_BAD_DIR)/$$fault.log)" = 2 && \
	  grep -E "^check_floorplan: FAIL $$pattern$$" $(FLOORPLAN_SPARES_BAD_DIR)/$$fault.log && \
	  grep -E '^check_floorplan: FAIL \(1\)$$' $(FLOORPLAN_SPARES_BAD_DIR)/$$fault.log || \
	    { cat $(FLOORPLAN_SPARES_BAD_DIR)/$$fault.log; echo "test-floorplan-spares: the check failed for another reason"; exit 1; }; \
	done
	@echo "test-floorplan-spares: the check failed on each bad layout as it must"

# reset domains on the RTL in the functional mode: no flop with an asynchronous reset loads,
# through logic, from a flop that a reset of its own does not clear, but the first stage of a
# synchronizer that the script lists with its reason. Flops without an asynchronous reset are
# left out as destinations.
RESET_DOMAINS = python3 scripts/check_reset_domains.py --kit $(KIT)
RESET_DOMAINS_BAD := tests/cases/reset_domains_bad/blr_reg_front.sv
RESET_DOMAINS_BAD_DIR := $(BUILD)/reset_domains_bad
.PHONY: check-reset-domains test-reset-domains

check-reset-domains: $(KIT)/manifest.txt
	$(RESET_DOMAINS) --work $(BUILD)/reset_domains

# the check must fail on the register port front end of d114a2f, whose clk-side reset clears the
# flops that reg_ack and reg_rdata load from, on those two registers alone
test-reset-domains: $(KIT)/manifest.txt
	@mkdir -p $(RESET_DOMAINS_BAD_DIR)
	@if $(RESET_DOMAINS) --work $(RESET_DOMAINS_BAD_DIR) --replace rtl/blr_reg_front.sv=$(RESET_DOMAINS_BAD) \
	    > $(RESET_DOMAINS_BAD_DIR)/check.log; then \
	  cat $(RESET_DOMAINS_BAD_DIR)/check.log; echo "test-reset-domains: the check passed the bad front end"; exit 1; fi
	@grep -E '^check_reset_domains: FAIL u_reg_front\.reg_ack loads from u_reg_front\.req_level,' \
	    $(RESET_DOMAINS_BAD_DIR)/check.log && \
	  grep -E '^check_reset_domains: FAIL u_reg_front\.reg_rdata\[31:0\] loads from u_reg_front\.req_level,' \
	    $(RESET_DOMAINS_BAD_DIR)/check.log && \
	  ! grep -E '^check_reset_domains: FAIL ' $(RESET_DOMAINS_BAD_DIR)/check.log | \
	    grep -v -E 'FAIL (u_reg_front\.reg_(ack|rdata\[31:0\]) loads from|, [0-9]+ pairs load across)' || \
	  { cat $(RESET_DOMAINS_BAD_DIR)/check.log; echo "test-reset-domains: the check failed for another reason"; exit 1; }
	@echo "test-reset-domains: the check failed on reg_ack and reg_rdata alone, as it must"
