# Ponderosa-BLR sign-off configuration
include = ["signoff/blr.limits.toml", "signoff/blr_power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/blr/synth/blr_synth.v"
def = "build/blr/final/blr_final.def"
gds = "build/blr/final/blr_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/blr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/blr_shift.sdc"]

# the run-time copy of the kit views, without the withdrawn 2048x64 macro
[platform]
lef = ["build/blr/kit/lef/sg13g2_tech.lef", "build/blr/kit/lef/sg13g2_stdcell.lef"]
gds = ["build/blr/kit/gds/sg13g2_stdcell.gds"]
netlist = ["build/blr/kit/cdl/sg13g2_stdcell.cdl"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "build/blr/kit/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after global placement"

# both reset ports reach only their reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers in each domain"

# coverage points that no input reaches
[[coverage.exclude]]
module = "blr_kernel"
text = ["room_right <= (columns_right > 11'sd7)"]
reason = "an output line has at most out_width pixels and the kernel takes the width with each pixel's request, so x <= W - 1 and columns_right is never negative"

[[coverage.exclude]]
module = "blr_regs"
text = ["drops <= drops_sum[32]"]
reason = "DROPS saturates only after 2^32 - 1 dropped taps, over 3 x 10^9 cycles at the worst 4 drops per slot, and no write can preload it"
