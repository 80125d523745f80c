VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3320000 1660000 ) ;
ROW ROW_0 CoreSite 10080 351320 N DO 6874 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 355100 FS DO 6874 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - g_bank[0].u_bank.u_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 10080 1311620 ) N ;
    - g_bank[1].u_bank.u_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 848160 1311620 ) N ;
    - g_bank[2].u_bank.u_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1686720 1311620 ) N ;
    - g_bank[3].u_bank.u_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2524800 1311620 ) N ;
    - g_bank[4].u_bank.u_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - g_bank[5].u_bank.u_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 815040 11340 ) N ;
    - g_bank[6].u_bank.u_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1719840 11340 ) FS ;
    - g_bank[7].u_bank.u_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2524800 11340 ) FS ;
    - u_input.valid_reg sg13g2_dfrbp_1 + PLACED ( 100320 351320 ) N ;
    - u_output.valid_reg sg13g2_sdfrbp_1 + PLACED ( 3000000 351320 ) N ;
    - u_kernel.stray sg13g2_inv_1 + PLACED ( 1000000 1305000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + FIXED ( 3319850 830000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + FIXED ( 3319850 830000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER TopMetal2 ( -150 -150 ) ( 150 150 )
        + FIXED ( 500000 150 ) N ;
END PINS
NETS 3 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_input.valid_reg D ) ;
    - m_axis_tvalid ( PIN m_axis_tvalid ) ( u_output.valid_reg Q ) ;
    - clk ( PIN clk ) ( u_input.valid_reg CLK ) ( u_output.valid_reg CLK ) ;
END NETS
END DESIGN
