VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cru
  CLASS BLOCK ;
  SIZE 20.25 BY 10.8 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 0 10.104 0.084 ;
    END
  END core_clk
  PIN ren_dst_new[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.032 0.084 4.056 ;
    END
  END ren_dst_new[5]
  PIN ren_dst_new[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.744 0.084 3.768 ;
    END
  END ren_dst_new[6]
  PIN ren_stall
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  20.181 7.104 20.25 7.136 ;
    END
  END ren_stall
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  12.68 1.071 14.28 9.729 ;
        RECT  2.28 1.071 3.88 9.729 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  7.48 1.071 9.08 9.729 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20.25 10.8 ;
  END
END cru

END LIBRARY
