# Ponderosa-BLR spare cell trial, 100 MHz grade
include = ["signoff/blr.limits.toml"]
design = "design.json"

# the trial's routed layout against the synthesized netlist
[files]
synth = "build/blr/synth/blr_synth.v"
def = "build/spare_trial/blr_trial.def"

# the run-time copy of the kit views, without the withdrawn 2048x64 macro
[platform]
lef = ["build/blr/kit/lef/sg13g2_tech.lef", "build/blr/kit/lef/sg13g2_stdcell.lef"]
gds = ["build/blr/kit/gds/sg13g2_stdcell.gds"]
netlist = ["build/blr/kit/cdl/sg13g2_stdcell.cdl"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lef = "build/blr/kit/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"

[[mode]]
name = "func"
sdc = ["flow/constraints/blr_func.sdc"]
vars = { CLK_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/blr_shift.sdc"]
vars = { CLK_PERIOD = "10.0" }

# scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after global placement, and the trial splices one spare flop into chain 3"

# release 1.5's layout, with new metal only
[frozen]
start = "build/blr/final/blr_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "logic"]
except = ["spare_gap_dff0", "u_regs.read_data[5]"]
reason = "the trial is a metal-only change on release 1.5's routed layout. An inverter pair of the south gap's spare cluster goes before the port buffer of reg_rdata[6], and the cluster's spare flop dff0 takes the nearest ungated clk leaf, the clk domain's synchronized reset and its chain's scan enable and is spliced into chain 3 with its D tied low. No cell is added, removed, moved or resized, so the cells, fill and base layers stay release 1.5's. The logic check takes the inverter pair, but it reads the spliced flop and the SCD input of its chain successor, u_regs.read_data[5], as changes of logic, so both are excepted: the flop's D stays tied low and its output reaches only that SCD, which the functional mode does not select. The clock tree is not kept, because the spare flop is a new sink of one leaf, and the netlist is not kept, because the change adds connections."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The figure counts the six nets whose pins changed and the three new ones. The trial stage's route
# comparison names them (build/spare_trial/reports/spare_trial_routes.rpt).
[[goal]]
figure = "nets_rerouted"
max = 9
