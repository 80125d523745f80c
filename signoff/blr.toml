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

# release 1.4's layout, kept whole under the spare cells
[frozen]
start = "build/releases/1.4/build/blr/final/blr_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "release 1.5 adds clusters of spare cells into the filler sites of release 1.4's routed layout and moves, resizes and reroutes nothing of it, so the chip keeps release 1.4's port arcs, timing models, abstract, grid and feed points. Release 1.4's final layout, which make release-1.4 rebuilds from its commit, is the start. The spare cells (spare_*) are new by design and excepted. The filler, which is taken out and placed again around them, is not held by these keeps. The goals below hold the frozen check's figures: no cell of release 1.4 moved or resized, and no net of release 1.4 rerouted."

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The figure counts every net whose wiring differs from the start, so the 304 tie nets of the
# spare cells, which release 1.4 does not have, count too. No net of release 1.4 is rerouted: the
# spare stage compares every net's wiring and fails otherwise (build/blr/reports/spare_routes.rpt).
[[goal]]
figure = "nets_rerouted"
min = 304
max = 304

# the workload run at this level's own clk period
[power]
workload = "+clk_period_ns=10.0 +test=workload +cases=tests/cases"
