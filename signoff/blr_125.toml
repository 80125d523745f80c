# Ponderosa-BLR sign-off configuration, 125 MHz grade of the same layout
include = ["signoff/blr_125.limits.toml", "signoff/blr_power.toml", "signoff/blr_implementation.toml"]
design = "designs/blr_125.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/blr_func.sdc"]
vars = { CLK_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/blr_shift.sdc"]
vars = { CLK_PERIOD = "8.0" }
