# Pins of a routed kva_engine, cut down to six ports, for the abstract check's own test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kva_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 527400 263700 ) ;
COMPONENTS 1 ;
    - u_attn0 kva_attn + FIXED ( 4512 135744 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -127314 ) ( 800 127314 )
        + FIXED ( 508596 131895 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -127314 ) ( 800 127314 )
        + FIXED ( 505996 131895 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 247056 34 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 263700 42 ) N ;
    - res_tvalid + NET res_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + PLACED ( 527358 131904 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 264708 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + PLACED ( 42 130560 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -16 ) ( 42 16 )
        + PLACED ( 42 131328 ) N ;
END PINS
END DESIGN
