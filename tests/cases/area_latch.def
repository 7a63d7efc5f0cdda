VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zconv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 291200 182000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
TRACKS Y 45 DO 674 STEP 270 LAYER M2 ;
TRACKS X 9 DO 8089 STEP 36 LAYER M3 ;
COMPONENTS 3 ;
    - u_regs.enable_q SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_regs.hold_latch DHLx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 2 ;
    - enable ( u_regs.enable_q QN ) ( _000001_ A ) + USE SIGNAL ;
    - enable_n ( _000001_ Y ) ( u_regs.hold_latch D ) + USE SIGNAL ;
END NETS
END DESIGN
