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

# the footprint of release 1.2
[frozen]
start = "build/releases/1.2/build/blr/final/blr_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 signs off one layout at 100 MHz and at 125 MHz, and that layout is placed and routed again for 8.0 ns, so its cells, nets and placement are new. The chip takes it at either grade without a change to its netlist, floorplan or grid only while the ports, pin shapes and layers, pin order and outline equal those of release 1.2's final layout, which make release-1.2 rebuilds from its commit. The supply straps are held by the feed-point check."

# the workload run at this level's own clk period
[power]
workload = "+clk_period_ns=10.0 +test=workload +cases=tests/cases"
