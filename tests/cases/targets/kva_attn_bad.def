# Routed kva_attn layout that misses each target once, for the target check's own test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kva_attn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 197478 122850 ) ;
COMPONENTS 14 ;
    - u_coef fakeram7_64x256 + FIXED ( 540 576 ) FN ;
    - u_acc0 fakeregfile_32x46 + FIXED ( 540 48624 ) N ;
    - u_acc1 fakeregfile_32x46 + FIXED ( 540 66432 ) FN ;
    - u_acc2 fakeregfile_32x46 + FIXED ( 540 84240 ) FN ;
    - u_code0 fakeram7_256x34 + FIXED ( 16632 80208 ) FN ;
    - u_code1 fakeram7_256x34 + FIXED ( 35586 80208 ) N ;
    - u_code2 fakeram7_256x34 + FIXED ( 46548 80208 ) FN ;
    - u_code3 fakeram7_256x34 + FIXED ( 80000 80208 ) N ;
    - first_buffer BUFx2_ASAP7_75t_SL + PLACED ( 100000 10000 ) N ;
    - second_buffer BUFx2_ASAP7_75t_SL + PLACED ( 110000 10000 ) N ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 120000 10000 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 130000 10000 ) N ;
    - filler FILLER_ASAP7_75t_SL + PLACED ( 140000 10000 ) N ;
    - second_filler FILLER_ASAP7_75t_SL + PLACED ( 150000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + PLACED ( 197443 8012 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62748 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150000 42 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
