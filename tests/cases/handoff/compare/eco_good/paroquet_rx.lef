# Abstract of the self-test block
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO paroquet_rx
  FOREIGN paroquet_rx 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.22 49 40.42 50 ;
    END
  END s_axis_tvalid
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  41.66 49 41.86 50 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  43.1 49 43.3 50 ;
    END
  END s_axis_tdata[1]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  60.38 0 60.58 1 ;
    END
  END m_axis_tvalid
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  61.82 0 62.02 1 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  63.26 0 63.46 1 ;
    END
  END m_axis_tdata[1]
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 4.94 1 5.14 ;
    END
  END ahb_hsel
  PIN fabric_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 6.2 1 6.4 ;
    END
  END fabric_clk
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 25.1 1 25.3 ;
    END
  END core_clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 40.22 1 40.42 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 41.48 1 41.68 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  20 2 24 48 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 2 74 48 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
    LAYER Metal2 ;
     RECT  0 0 100 50 ;
    LAYER Metal3 ;
     RECT  0 0 100 50 ;
    LAYER Metal4 ;
     RECT  0 0 100 50 ;
    LAYER Metal5 ;
     RECT  0 0 100 50 ;
    LAYER TopMetal1 ;
     RECT  0.000 0.000 20.000 50.000 ;
     RECT  20.000 0.000 24.000 2.000 ;
     RECT  20.000 48.000 24.000 50.000 ;
     RECT  24.000 0.000 70.000 50.000 ;
     RECT  70.000 0.000 74.000 2.000 ;
     RECT  70.000 48.000 74.000 50.000 ;
     RECT  74.000 0.000 100.000 50.000 ;
  END
END paroquet_rx
END LIBRARY
