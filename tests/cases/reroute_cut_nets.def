# ==============================================================================
# reroute_cut_nets.def : zconv final DEF cut inside its nets
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zconv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 291200 182000 ) ;

COMPONENTS 2 ;
    - spare_c00_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 19494 14580 ) N ;
    - spare_c00_tie0_0 TIELOx1_ASAP7_75t_L + PLACED ( 17982 14310 ) FS ;
END COMPONENTS

NETS 82094 ;
    - _000001_ ( _080520_ A ) ( u_regs.reg_rdata_q\[0\]$_SDFFE_PP0P_ QN ) ( u_regs.u_sync_cfg_rst.stage1_q$_DFF_P_ SI ) + USE SIGNAL
      + ROUTED M3 ( 125037 180783 ) RECT ( -9 5 9 17 ) 
      NEW M4 ( 125037 180780 ) ( 130797 * )
      NEW M3 ( 130797 180135 ) ( * 180780 )
      NEW M3 ( 125037 180780 ) ( * 180783 )
      NEW M2 ( 130815 180135 ) ( 130869 * )
      NEW M2 ( 130797 180135 ) ( 130815 * )
      NEW M3 ( 130797 180780 ) VIA34
