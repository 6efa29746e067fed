# kva_engine layout with its five memories for the clock-gate check's own test: the clock report
# beside it (clocks_top_bad/) is a real one with the memory clock pins 20 ps earlier at ff
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kva_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 448000 224000 ) ;
COMPONENTS 5 ;
    - u_store.g_basis\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 207558 89376 ) FN ;
    - u_store.g_basis\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 302018 89376 ) N ;
    - u_store.g_table\[0\].u_sram.u_macro fakeram7_256x32 + FIXED ( 202558 5136 ) FN ;
    - u_store.g_table\[1\].u_sram.u_macro fakeram7_256x32 + FIXED ( 315378 5136 ) N ;
    - u_store.u_query.u_macro fakeram7_256x32 + FIXED ( 258980 110448 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 263160 42 ) N ;
END PINS
NETS 5 ;
    - memory_clock_net_0 ( u_store.g_basis\[0\].u_sram.u_macro clk ) + USE CLOCK ;
    - memory_clock_net_1 ( u_store.g_basis\[1\].u_sram.u_macro clk ) + USE CLOCK ;
    - memory_clock_net_2 ( u_store.g_table\[0\].u_sram.u_macro clk ) + USE CLOCK ;
    - memory_clock_net_3 ( u_store.g_table\[1\].u_sram.u_macro clk ) + USE CLOCK ;
    - memory_clock_net_4 ( u_store.u_query.u_macro clk ) + USE CLOCK ;
END NETS
END DESIGN
