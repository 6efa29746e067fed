# kva_attn layout that breaks each floorplan rule once, for the floorplan check's own test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kva_attn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190728 105030 ) ;
COMPONENTS 12 ;
    - u_coef fakeram7_64x256 + FIXED ( 540 576 ) N ;
    - u_acc0 fakeregfile_32x46 + FIXED ( 540 48624 ) FN ;
    - u_acc1 fakeregfile_32x46 + FIXED ( 540 66432 ) FN ;
    - u_acc2 fakeregfile_32x46 + FIXED ( 540 84240 ) FN ;
    - u_code0 fakeram7_256x34 + FIXED ( 16632 62400 ) FN ;
    - u_code1 fakeram7_256x34 + FIXED ( 35586 62400 ) N ;
    - u_code2 fakeram7_256x34 + FIXED ( 46548 62400 ) FN ;
    - u_code3 fakeram7_256x34 + FIXED ( 65502 62400 ) N ;
    - near_macro BUFx2_ASAP7_75t_R + PLACED ( 34000 10000 ) N ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 100000 10000 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 110000 10000 ) N ;
    - loose INVx1_ASAP7_75t_R ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 190710 1980 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 18 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 190710 30000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -18 ) ( 12 18 )
        + PLACED ( 100000 18 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - link ( first_flop QN ) ( near_macro A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_flop QN ) ( second_flop SI ) + USE SIGNAL ;
END NETS
END DESIGN
