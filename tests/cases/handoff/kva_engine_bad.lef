# Abstract of kva_engine with one fault for each check: die, pins, directions, shapes and supplies
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kva_engine
  FOREIGN kva_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 527.4 BY 263.0 ;
  PIN axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  247.04 0 247.072 0.069 ;
    END
  END axi_arvalid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  263.736 0 263.76 0.084 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  264.696 0 264.72 0.084 ;
    END
  END rst_n
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 130.544 0.084 130.576 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 131.312 0.084 131.344 ;
    END
  END scan_in[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  507.796 4.581 509.396 259.209 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 527.4 263.7 ;
  END
END kva_engine

END LIBRARY
