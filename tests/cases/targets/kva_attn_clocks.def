# kva_attn layout with four memories for the clock-gate check's own test: the clock report beside it
# (clocks_bad/) puts one memory behind three buffers, one 12 um from its gate, two clock pins of
# one memory on one gate, leaves one memory's pin out, and the gated registers 40 ps from the rest
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kva_attn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 197478 122850 ) ;
COMPONENTS 4 ;
    - u_code0 fakeram7_256x34 + FIXED ( 16632 80208 ) N ;
    - u_code1 fakeram7_256x34 + FIXED ( 16632 40208 ) N ;
    - u_code2 fakeram7_256x34 + FIXED ( 66632 40208 ) N ;
    - u_accumulator fakeregfile_32x46 + FIXED ( 116632 40208 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 197443 8012 ) N ;
END PINS
NETS 4 ;
    - gclk0 ( u_code0 clk ) + USE CLOCK ;
    - gclk1 ( u_code1 clk ) + USE CLOCK ;
    - gclk2 ( u_code2 clk ) + USE CLOCK ;
    - gclk3 ( u_accumulator rclk ) ( u_accumulator wclk ) + USE CLOCK ;
END NETS
END DESIGN
