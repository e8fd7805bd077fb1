VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO voq_port
  FOREIGN voq_port 0 0 ;
  CLASS BLOCK ;
  SIZE 4.32 BY 4.32 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.136 4.236 2.16 4.32 ;
    END
  END clk
  PIN port_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.176 4.236 1.2 4.32 ;
    END
  END port_valid
  PIN port_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.096 4.236 3.12 4.32 ;
    END
  END port_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.108 2.433 4.212 2.721 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.108 1.449 4.212 1.737 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 4.32 4.32 ;
    LAYER M2 ;
     RECT 0 0 4.32 4.32 ;
    LAYER M3 ;
     RECT 0 0 4.32 4.32 ;
    LAYER M4 ;
     RECT 0 0 4.32 4.32 ;
  END
END voq_port
END LIBRARY
