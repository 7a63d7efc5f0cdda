# ==============================================================================
# vt_mix_slvt.def : zconv cells with SLVT on five of twelve
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zconv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 291200 182000 ) ;
COMPONENTS 17 ;
    - PHY_TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - PHY_TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - PHY_TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1620 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 1080 ) N ;
    - u_taps_a.u_regfile fakeregfile_64x64 + FIXED ( 135216 24528 ) N ;
    - u_sout.sout_valid_q SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_sout.sout_data_q[0] SDFHx1_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_hold.hold_q[7] SDFHx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - _101_ NAND2x1_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
    - _102_ AO21x1_ASAP7_75t_R + PLACED ( 2500 1350 ) FS ;
    - _103_ INVx1_ASAP7_75t_R + PLACED ( 3000 1350 ) FS ;
    - _104_ FAx1_ASAP7_75t_L + PLACED ( 3500 1350 ) FS ;
    - _105_ FAx1_ASAP7_75t_SL + PLACED ( 2000 1620 ) N ;
    - _106_ XOR2x2_ASAP7_75t_SL + PLACED ( 2500 1620 ) N ;
    - _107_ AO32x1_ASAP7_75t_SL + PLACED ( 3000 1620 ) N ;
    - _108_ INVx2_ASAP7_75t_SL + PLACED ( 3500 1620 ) N ;
    - _109_ BUFx2_ASAP7_75t_SL + PLACED ( 4000 1620 ) N ;
END COMPONENTS
END DESIGN
