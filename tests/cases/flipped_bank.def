# ==============================================================================
# flipped_bank.def : zconv macros with one even bank placed R0
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zconv ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 291200 182000 ) ;
COMPONENTS 6 ;
    - u_hist_a_even.u_ram fakeram_256x128 + FIXED ( 39960 87984 ) N ;
    - u_hist_a_odd.u_ram fakeram_256x128 + FIXED ( 68688 87984 ) N ;
    - u_hist_b_even.u_ram fakeram_256x128 + FIXED ( 89424 87984 ) FN ;
    - u_hist_b_odd.u_ram fakeram_256x128 + FIXED ( 118152 87984 ) N ;
    - u_taps_a.u_regfile fakeregfile_64x64 + FIXED ( 135216 24528 ) N ;
    - u_taps_b.u_regfile fakeregfile_64x64 + FIXED ( 155628 24528 ) N ;
END COMPONENTS
END DESIGN
