# Ponderosa-BLR with the chip's TopMetal2 straps at twice the assumed pitch
# The name stays the block's, so that the lock check holds this configuration to the block's locked
# limits. Its default output folder is then the whole sign-off's, so give every run its own --out.
name = "blr"
include = ["signoff/blr.limits.toml", "signoff/blr_power_sparse.toml", "signoff/blr_implementation.toml"]
