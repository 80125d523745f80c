# Ponderosa-BLR sign-off configuration
include = ["signoff/blr.limits.toml", "signoff/blr_power.toml", "signoff/blr_implementation.toml"]
