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

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pixel_span 150.0

# routing
set min_signal_layer Metal1
set max_signal_layer TopMetal1

# power grid
set rail_width 0.44
set metal5_strap_width 2.6
set metal5_strap_rows 14
set topmetal1_strap_width 5.0
set topmetal1_strap_pitch 100.0
set topmetal1_strap_offset 20.0

# placement
set placement_density 0.62
set placement_seed 1

# scan
set scan_chains 8
