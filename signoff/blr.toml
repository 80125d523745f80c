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

# the footprint of release 1.1
[frozen]
start = "build/releases/1.1/build/eco1/final/blr_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 is implemented again from RTL with new clock gates, so its cells, nets and placement are new; the chip takes it without a change to its netlist, floorplan or grid only while the ports, pin shapes and layers, pin order and outline equal those of release 1.1's final layout, which make release-1.1 rebuilds from its commit, and the supply straps are held by the feed-point check"
