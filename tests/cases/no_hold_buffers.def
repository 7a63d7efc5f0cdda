# ==============================================================================
# no_hold_buffers.def : two scan flops in one chain, no hold buffer
# ==============================================================================
VERSION 5.8 ;
DESIGN zconv ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_first SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_second SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) + USE CLOCK ;
    - scan_in ( PIN scan_in ) ( u_first SI ) + USE SIGNAL ;
    - link ( u_first QN ) ( u_second SI ) + USE SIGNAL ;
END NETS
END DESIGN
