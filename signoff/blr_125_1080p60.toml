# Ponderosa-BLR at 125 MHz with the power run on the 1080p60 lines, whose 1,851- and 1,852-cycle
# line periods idle the block about a fifth of each line
name = "blr_125"
include = ["signoff/blr_125.limits.toml", "signoff/blr_power.toml", "signoff/blr_implementation.toml"]
design = "designs/blr_125.json"

[power]
workload = "+clk_period_ns=8.0 +test=lines_1080p60 +cases=tests/cases_125"

[[mode]]
name = "func"
sdc = ["flow/constraints/blr_func.sdc"]
vars = { CLK_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/blr_shift.sdc"]
vars = { CLK_PERIOD = "8.0" }
