VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrop_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 9 ;
    - q_reg$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - _1_ INVx1_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2430 270 ) N ;
    - input1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2700 270 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 540 540 ) FS ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 270 270 ) N ;
    - PHY_EDGE_ROW_0_Left_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - FILLER_0_3 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 270 ) N ;
    - spare1 INVx1_ASAP7_75t_R + PLACED ( 3510 270 ) N ;
END COMPONENTS
END DESIGN
