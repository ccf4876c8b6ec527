VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bch_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1400000 ) ;
COMPONENTS 5 ;
    - u_buffer0.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 9600 1200900 ) N ;
    - u_buffer1.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1205920 1200900 ) N ;
    - u_buffer2.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 9600 7560 ) N ;
    - u_buffer3.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1205920 7560 ) FS ;
    - u_regs.ctrl_reg sg13g2_dfrbpq_1 + PLACED ( 100000 600000 ) N ;
END COMPONENTS
PINS 3 ;
    - ch0_tvalid + NET ch0_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 500 ) + FIXED ( 1000000 1400000 ) S ;
    - rel_tvalid + NET rel_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 500 ) + FIXED ( 1000000 1400000 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -100 0 ) ( 100 500 ) + FIXED ( 0 700000 ) E ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 9600 1160900 ) ( 794080 1200900 ) ;
END BLOCKAGES
END DESIGN
