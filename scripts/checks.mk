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
