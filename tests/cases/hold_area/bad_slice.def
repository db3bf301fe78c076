VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN va_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;
COMPONENTS 24 ;
    - u_lanes.stage_valid\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - u_lanes.stage_valid\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 14400 3780 ) N ;
    - u_lanes.stage_valid\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 24000 3780 ) N ;
    - u_lanes.stage_valid\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 33600 3780 ) N ;
    - u_lanes.stage_last\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) FS ;
    - u_lanes.stage_last\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 14400 7560 ) FS ;
    - u_lanes.stage_last\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 24000 7560 ) FS ;
    - u_lanes.stage_last\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 33600 7560 ) FS ;
    - _00101_ sg13g2_nand2_1 + PLACED ( 4800 11340 ) N ;
    - _00102_ sg13g2_nand2_1 + PLACED ( 9600 11340 ) N ;
    - _00103_ sg13g2_xor2_1 + PLACED ( 14400 11340 ) N ;
    - _00104_ sg13g2_xor2_1 + PLACED ( 24000 11340 ) N ;
    - _00105_ sg13g2_a21oi_1 + PLACED ( 33600 11340 ) N ;
    - _00106_ sg13g2_inv_1 + PLACED ( 43200 11340 ) N ;
    - clkbuf_leaf_0_clk sg13g2_buf_8 + PLACED ( 4800 15120 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 14400 15120 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 24000 15120 ) FS ;
    - hold3 sg13g2_buf_1 + PLACED ( 33600 15120 ) FS ;
    - hold4 sg13g2_buf_1 + PLACED ( 43200 15120 ) FS ;
    - rebuffer5 sg13g2_dlygate4sd1_1 + PLACED ( 4800 18900 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 14400 18900 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 24000 18900 ) N ;
    - FILLER_0_2 sg13g2_decap_8 + PLACED ( 33600 18900 ) N ;
    - FILLER_0_3 sg13g2_decap_8 + PLACED ( 43200 18900 ) N ;
END COMPONENTS
END DESIGN
