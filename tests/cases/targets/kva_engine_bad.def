# Routed kva_engine layout that misses each target once, for the target check's own test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kva_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 527400 263700 ) ;
COMPONENTS 12 ;
    - u_attn0 kva_attn + FIXED ( 4512 135744 ) N ;
    - u_attn1 kva_attn + FIXED ( 4512 5046 ) N ;
    - u_attn2 kva_attn + FIXED ( 325410 135744 ) FN ;
    - u_attn3 kva_attn + FIXED ( 325410 5046 ) S ;
    - u_basis0 fakeram_256x128 + FIXED ( 205990 89664 ) FN ;
    - u_basis1 fakeram_256x128 + FIXED ( 304690 89664 ) N ;
    - u_table0 fakeram7_256x32 + FIXED ( 213990 5136 ) FN ;
    - u_table1 fakeram7_256x32 + FIXED ( 316050 5136 ) N ;
    - u_query fakeram7_256x32 + FIXED ( 259520 110736 ) N ;
    - first_buffer BUFx2_ASAP7_75t_SL + PLACED ( 260000 60000 ) N ;
    - second_buffer BUFx2_ASAP7_75t_SL + PLACED ( 260000 70000 ) N ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 260000 80000 ) N ;
END COMPONENTS
PINS 2 ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 247056 34 ) N ;
    - res_tvalid + NET res_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 400000 34 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
