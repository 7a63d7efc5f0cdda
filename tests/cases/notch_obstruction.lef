# ==============================================================================
# notch_obstruction.lef : zconv abstract with the M6 keep-out left in the notch
# ==============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO zconv
  FOREIGN zconv 0 0 ;
  CLASS BLOCK ;
  SIZE 291.2 BY 182 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.36 181.916 135.384 182 ;
    END
  END clk
  PIN sin_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.064 0.084 44.088 ;
    END
  END sin_valid
  PIN sout_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  291.116 42.048 291.2 42.072 ;
    END
  END sout_valid
  PIN tap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.184 55.536 145.584 55.56 ;
    END
  END tap_valid
  PIN tap_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.592 54.14 146.616 54.54 ;
    END
  END tap_data[24]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  286.28 1.071 287.88 54.54 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT  0 0 291.2 54.54 ;
     RECT  0 54.54 145.584 182 ;
    LAYER M5 ;
     RECT  0 0 291.2 54.54 ;
     RECT  0 54.54 145.584 182 ;
    LAYER M6 ;
     RECT  0 0 291.2 54.54 ;
     RECT  0 54.54 145.584 182 ;
     RECT  145.684 54.64 291.2 182 ;
    LAYER OVERLAP ;
     RECT  0 0 291.2 54.54 ;
     RECT  0 54.54 145.584 182 ;
  END
END zconv
END LIBRARY
