VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO hpe
  FOREIGN hpe 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 16.2 ;
  PIN cmd_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.000 0.084 1.024 ;
    END
  END cmd_ready
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.000 0.084 2.024 ;
    END
  END cmd_valid
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.000 0.084 3.024 ;
    END
  END core_clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.000 0.084 4.024 ;
    END
  END ring_clk
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.000 0.084 5.024 ;
    END
  END res_data[0]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.000 0.084 6.024 ;
    END
  END res_data[1]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  1 1 3 15 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 10.8 16.2 ;
  END
END hpe

END LIBRARY
