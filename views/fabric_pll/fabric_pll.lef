# Fabric PLL abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fabric_pll
  CLASS BLOCK ;
  FOREIGN fabric_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY Y ;
  # Signal pins sit on M5 tracks (0.048 um pitch) when the macro's x origin
  # is placed on a multiple of 0.048 um. The clock pins have wider gaps for
  # shielding.
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 14.388 29.760 14.412 30.000 ;
    END
  END ref_clk
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.308 29.760 16.332 30.000 ;
    END
  END reset
  PIN div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.268 29.760 17.292 30.000 ;
    END
  END div[0]
  PIN div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.228 29.760 18.252 30.000 ;
    END
  END div[1]
  PIN div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.188 29.760 19.212 30.000 ;
    END
  END div[2]
  PIN div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.148 29.760 20.172 30.000 ;
    END
  END div[3]
  PIN div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.108 29.760 21.132 30.000 ;
    END
  END div[4]
  PIN div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.068 29.760 22.092 30.000 ;
    END
  END div[5]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.028 29.760 23.052 30.000 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 24.948 29.760 24.972 30.000 ;
    END
  END clk_out
  # The supply pins are on M8, above the blockage, where the PLL's own straps
  # from its dedicated bump land. The core grid stops at the keep-out.
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.000 5.000 40.000 6.000 ;
        RECT 0.000 19.000 40.000 20.000 ;
    END
  END VDD_PLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.000 10.000 40.000 11.000 ;
        RECT 0.000 24.000 40.000 25.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 40.000 30.000 ;
  END
END fabric_pll

END LIBRARY
