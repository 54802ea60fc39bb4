# ------------------------------------------------------------------
# lef_bad.lef  Abstract of plcr with faults for check_lef
# ------------------------------------------------------------------
# Narrower than the outline, most pins lost, clk moved to the west edge,
# us_dec_valid turned into an input, VDD on M6 without VSS, and
# obstructions that stop at M5 but reach M8.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO plcr
  FOREIGN plcr 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 133.38 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 0 60 0.084 60.024 ;
    END
  END clk
  PIN us_dec_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 199.916 110 200 110.024 ;
    END
  END us_dec_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 3.512 1.071 4.056 132.309 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 200 133.38 ;
    LAYER M5 ;
      RECT 0 0 200 133.38 ;
    LAYER M8 ;
      RECT 0 0 200 133.38 ;
  END
END plcr

END LIBRARY
