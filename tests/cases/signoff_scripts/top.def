VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 396000 198000 ) ;
COMPONENTS 4 ;
    - u_bank0 zrop_bank + FIXED ( 2000 104016 ) N ;
    - u_bank1 zrop_bank + FIXED ( 2000 1968 ) N ;
    - u_bank2 zrop_bank + FIXED ( 267532 104016 ) FN ;
    - u_bank3 zrop_bank + FIXED ( 267532 1968 ) FN ;
END COMPONENTS
END DESIGN
