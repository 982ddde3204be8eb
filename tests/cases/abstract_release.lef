VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO shinyanga_ddp
  FOREIGN shinyanga_ddp 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 12.096 BY 8.64 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M7 ;
        RECT  6.016 8.4 6.048 8.64 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 4 0.24 4.032 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 4.576 0.24 4.608 ;
    END
  END data_in[1]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  11.856 3 12.096 3.024 ;
    END
  END data_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  8.2 0 9.8 8.64 ;
        RECT  2.2 0 3.8 8.64 ;
      LAYER M8 ;
        RECT  0 2.2 12.096 3.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  5.2 0 6.8 8.64 ;
      LAYER M8 ;
        RECT  0 6 12.096 7.6 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 12.096 8.64 ;
    LAYER M7 ;
     RECT  0 0 12.096 8.64 ;
  END
END shinyanga_ddp

END LIBRARY
