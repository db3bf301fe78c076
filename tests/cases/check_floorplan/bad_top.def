VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chipinge_va ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6299720 1224720 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1240 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_slice0 va_slice + FIXED ( 600000 0 ) N ;
    - u_slice1 va_slice + FIXED ( 2031680 0 ) N ;
    - u_slice2 va_slice + FIXED ( 3463360 0 ) N ;
    - u_slice3 va_slice + FIXED ( 4895040 0 ) N ;
    - u_scan_enable.scan_en_out sg13g2_sdfrbp_1 + PLACED ( 100000 600000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -105 -105 ) ( 105 105 )
        + PLACED ( 3149760 1224615 ) N ;
END PINS
END DESIGN
