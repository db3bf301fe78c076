VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN va_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1440480 1262520 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 2981 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 1251180 FS DO 2981 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_window.g_memory\[0\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 173880 ) FS ;
    - u_window.g_memory\[1\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 433260 ) FS ;
    - u_window.g_memory\[2\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 632160 ) FS ;
    - u_window.g_memory\[3\].u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 4800 891540 ) N ;
    - u_input.entry_valid sg13g2_dfrbp_1 + PLACED ( 900000 1100000 ) N ;
    - u_input.entry_last sg13g2_sdfrbp_1 + PLACED ( 900000 1103780 ) FS ;
END COMPONENTS
PINS 4 ;
    - fwd_in_valid + NET fwd_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -105 -105 ) ( 105 105 )
        + PLACED ( 1440375 1150000 ) N ;
    - fwd_out_valid + NET fwd_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -105 -105 ) ( 105 105 )
        + PLACED ( 1440375 1151680 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -105 -105 ) ( 105 105 )
        + PLACED ( 720000 1262415 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -2000 0 ) ( 2000 1262520 )
        + FIXED ( 707640 0 ) N ;
END PINS
END DESIGN
