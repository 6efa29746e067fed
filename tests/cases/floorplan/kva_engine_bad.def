# kva_engine layout with a 3:1 outline, a wide channel, a wide margin and a turned partition, for the floorplan check's own test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kva_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 699000 233000 ) ;
COMPONENTS 4 ;
    - u_attn0 kva_attn + FIXED ( 4500 125000 ) N ;
    - u_attn1 kva_attn + FIXED ( 4500 5000 ) FS ;
    - u_attn2 kva_attn + FIXED ( 500000 125000 ) N ;
    - u_attn3 kva_attn + FIXED ( 500000 5000 ) S ;
END COMPONENTS
PINS 1 ;
    - res_tvalid + NET res_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -18 -12 ) ( 18 12 )
        + PLACED ( 698982 116500 ) N ;
END PINS
NETS 1 ;
    - res_tvalid ( PIN res_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN
