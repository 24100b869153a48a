VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrop_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 14 ;
    - q_reg$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2430 270 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2970 270 ) N ;
    - wire1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 270 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 540 540 ) FS ;
    - spare_clk_00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 3510 540 ) FS ;
    - spare_clk_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 3780 540 ) FS ;
    - spare_clk_00_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 4050 540 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 270 270 ) N ;
    - PHY_EDGE_ROW_0_Left_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3510 270 ) N ;
    - FILLER_1_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 4320 540 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_net ( clkbuf_0_clk Y ) ( q_reg$_DFF_P_ CLK ) + USE CLOCK ;
    - a ( PIN a ) ( input1 A ) + USE SIGNAL ;
    - a_buf ( input1 Y ) ( hold1 A ) + USE SIGNAL ;
    - n_hold ( hold1 Y ) ( q_reg$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( rebuffer1 A ) + USE SIGNAL ;
    - n_se ( rebuffer1 Y ) ( q_reg$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( q_reg$_DFF_P_ SI ) + USE SIGNAL ;
    - n1 ( q_reg$_DFF_P_ QN ) ( wire1 A ) + USE SIGNAL ;
    - n3 ( wire1 Y ) ( _1_ A ) + USE SIGNAL ;
    - y ( PIN y ) ( _1_ Y ) + USE SIGNAL ;
    - spare_clk_00_tielo_net ( spare_clk_00_tielo L ) ( spare_clk_00_inv_0 A ) + USE SIGNAL ;
    - spare_clk_00_tiehi_net ( spare_clk_00_tiehi H ) + USE SIGNAL ;
END NETS
END DESIGN
