# Ponderosa-BLR sign-off configuration, 100 MHz grade
include = ["signoff/blr.limits.toml", "signoff/blr_power.toml", "signoff/blr_implementation.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/blr_func.sdc"]
vars = { CLK_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/blr_shift.sdc"]
vars = { CLK_PERIOD = "10.0" }

# release 1.4's footprint and pins, on which the chip's floorplan rests
[frozen]
start = "build/releases/1.4/build/blr/final/blr_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the repairs of the line timer, FRAME_DROPS and the register port are laid out anew from the RTL, so the cells, wires and clock tree are new. The chip's floorplan and its wiring to the block rest on release 1.4's die, core, ports, pin shapes and pin order, which flow/floorplan.tcl and flow/blr_pins.tcl place, and these stay. Release 1.4's final layout, which make release-1.4 rebuilds from its commit, is the start."

# the workload run at this level's own clk period
[power]
workload = "+clk_period_ns=10.0 +test=workload +cases=tests/cases"
