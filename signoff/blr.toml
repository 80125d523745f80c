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
