# Ponderosa-BLR, the specification's limits for the level blr_125: the 125 MHz speed grade of
# the same layout as blr. Only the core clock and the longest set_max_delay differ from blr's. The
# port budgets stay in ns, since the neighbours' delays do not shrink with the grade. Power has no
# goal here: it follows the clock, and blr's goal at 100 MHz binds the same layout.

kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 cells; ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 8.0

# core clock, 125 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

# register port clock, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# pixel input, west; the warp engine abuts
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

# pixel output, east; the compositor is across a channel
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_ns = [0.0, 5.0]
load_ff = 50.0

# register port, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan ports carry no data in the functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# one output pixel every 3 cycles within a line, in every run that prints it
[[goal]]
figure = "bench_max_cycles_per_pixel"
max = 3.0

[[goal]]
figure = "bench_min_cycles_per_pixel"
min = 3.0

# latency beyond seven line periods, in every run that prints it
[[goal]]
figure = "bench_max_latency_offset_cycles"
max = 48

# eight RM_IHPSG13_1P_1024x64_c2_bm_bist, 784.48 x 336.46 um each
[[goal]]
figure = "macro_area_um2"
min = 2111000
max = 2112200

# outline fixed at RTL freeze: die 3,300 x 1,560 um, starting utilization 52%, 2.1:1 along the data flow
[[goal]]
figure = "die_area_um2"
min = 5147000
max = 5149000
