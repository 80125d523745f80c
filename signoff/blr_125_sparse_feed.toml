# Ponderosa-BLR at 125 MHz with the chip's TopMetal2 straps at twice the assumed pitch
# The name stays the level's, so that the lock check holds this configuration to the level's locked
# limits. Its default output folder is then the whole sign-off's, so give every run its own --out.
name = "blr_125"
include = ["signoff/blr_125.limits.toml", "signoff/blr_power_sparse.toml", "signoff/blr_implementation.toml"]
design = "designs/blr_125.json"

[[mode]]
name = "func"
sdc = ["flow/constraints/blr_func.sdc"]
vars = { CLK_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/blr_shift.sdc"]
vars = { CLK_PERIOD = "8.0" }
