# Ponderosa-BLR layout settings

# design
set design blr
set sram_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set withdrawn_macro RM_IHPSG13_1P_2048x64_c2_bm_bist

# corners
set slow_corner slow_1p08V_125C
set typical_corner typ_1p20V_25C
set fast_corner fast_1p32V_m40C
set sram_fast_corner fast_1p32V_m55C

# floorplan
# The die is sized from the cell area after scan replacement, for 52% utilization with the macros.
set die_width 3300.0
set die_height 1560.0
set core_margin 10.0
set utilization_target 52.0
set utilization_band 4.0
set site CoreSite

# macros
# The south row leaves a gap in its middle for the south pins, and every other gap is blocked.
set south_gap 120.0
set macro_halo 10.0
set read_band 40.0
set read_group 8

# routing
set min_signal_layer Metal1
set max_signal_layer TopMetal1
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_iterations 100
set route_setup_margin 0.05
set route_hold_margin 0.1

# power grid
set rail_width 0.44
set rail_via_columns 2
set metal5_strap_width 2.6
set metal5_strap_rows 14
set topmetal1_strap_width 5.0
set topmetal1_strap_pitch 100.0
set topmetal1_strap_offset 20.0

# placement
set placement_density 0.52
set placement_seed 1
# The seed runs that measure the spread of a configuration (make seed-runs) give another seed here.
if {[info exists ::env(PLACEMENT_SEED)] && $::env(PLACEMENT_SEED) ne ""} {
  set placement_seed $::env(PLACEMENT_SEED)
}

# scan
set scan_chains 8
set scan_main_clock clk
set scan_lockup_clock reg_clk
set scan_lockup_cell sg13g2_dllrq_1
set scan_tie_cell sg13g2_tiehi
set scan_port_buffer sg13g2_buf_2
set scan_band 60.0
set scan_window 60
# synchronizer instances, whose flops never end a chain
set scan_synchronizers {u_rst_sync u_reg_rst_sync u_clk_rst_to_reg u_reg_rst_to_clk u_reg_front.u_ack_sync u_reg_front.u_link_sync u_regs.u_req_sync u_regs.u_link_sync}

# clock tree
set port_buffer sg13g2_buf_2
set cts_cluster_size 8
set cts_root_buffer sg13g2_buf_16
# The tree is built of inverters alone. An inverter switches one stage where a buffer switches
# two, and offered both, the tree builder took buffers only and cost 1.1 mW more at 100 MHz. Sizes
# below 4 are left out, because the fanout limit of 8 already keeps each cluster small.
set cts_cells {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
# SRAM clock branch
# The eight A_CLK pins are left out of the tree builder's view and joined to the clk root net by
# a branch of their own: a trunk cell for each half of the die at the root, a hub cell between
# the half's four pins in the middle of the channel, and a leaf cell beside each pin, offset into
# the channel by the leaf offset in microns (the macro halo and 5 um). The specification derives
# the cells from the SRAM clock window.
set sram_branch_trunk_cell sg13g2_buf_16
set sram_branch_hub_cell sg13g2_buf_16
set sram_branch_leaf_cell sg13g2_buf_8
set sram_branch_leaf_offset 15.0
# Where the read stage (A_DOUT into the read registers) keeps less than the floor of setup slack
# at the slow corner, the whole register tree is delayed at its root by cells of this kind, then
# resized among the trim cells, until it keeps the floor (register_delay_floor, set below from the
# ECO stage's setup margin); the specification derives it from the SRAM clock window.
set register_delay_cell sg13g2_buf_4
set register_delay_trim_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_setup_margin 0.1
set cts_hold_margin 0.1
set sram_hold_uncertainty 0.15
# reg_clk is delayed at its port until its registers' mean arrival matches clk's at the fast
# corner: sg13g2_buf_4 cells in steps of about 50 ps, then each cell resized among the trim cells
# in steps of a few ps, to within the tolerance that the specification derives
set reg_clk_delay_cell sg13g2_buf_4
set reg_clk_trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set reg_clk_match_tolerance 0.025

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# extraction
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_spread {slow 1.12 typical 1.0 fast 0.88}

# timing ECO on the routed layout
set eco_setup_margin 0.25
# The read stage's floor for the register tree's delay: the ECO stage's setup margin, which no
# repair can give this stage, and the 30 ps by which the final extraction may read it below the
# ECO stage's timing.
set register_delay_floor [expr {$eco_setup_margin + 0.03}]
set eco_hold_margin 0.05
