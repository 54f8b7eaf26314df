VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sample_top
  FOREIGN sample_top 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 80 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 0 13 80 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  40 0 43 80 ;
    END
  END VSS
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  60.54 79.28 60.74 80 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  61.5 79.28 61.7 80 ;
    END
  END core_rst_n
  PIN wr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20.1 0.72 20.3 ;
    END
  END wr_data[0]
  PIN wr_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 30.18 0.72 30.38 ;
    END
  END wr_ready
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  90.22 0 90.42 0.72 ;
    END
  END scan_out[0]
  OBS
    LAYER Metal1 ;
      RECT  0 0 120 80 ;
    LAYER Metal2 ;
      RECT  0.72 0.72 119.28 79.28 ;
  END
END sample_top

END LIBRARY
