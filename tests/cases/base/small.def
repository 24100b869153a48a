VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - spare_clk_00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 2160 540 ) FS ;
    - spare_clk_00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 2376 540 ) FS ;
END COMPONENTS
END DESIGN
