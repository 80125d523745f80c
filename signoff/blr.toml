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

# the footprint of release 1.3
[frozen]
start = "build/releases/1.3/build/blr/final/blr_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 lays out release 1.3's netlist again with a new clock structure, so its clock cells, repair cells, placement and routes are new. The chip takes it at either grade without a change to its netlist, floorplan or grid only while the ports, pin shapes and layers, pin order and outline equal those of release 1.3's final layout, which make release-1.3 rebuilds from its commit. The supply straps are held by the feed-point check."

# the workload run at this level's own clk period
[power]
workload = "+clk_period_ns=10.0 +test=workload +cases=tests/cases"
