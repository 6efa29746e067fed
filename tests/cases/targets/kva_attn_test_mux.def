# kva_attn netlist with a code macro whose enable passes two gates after its register, for the target check's own test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kva_attn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 197478 122850 ) ;
COMPONENTS 12 ;
    - u_code fakeram7_256x34 + FIXED ( 16632 80208 ) N ;
    - enable_reg SDFHx1_ASAP7_75t_R + PLACED ( 100000 10000 ) N ;
    - write_reg SDFHx1_ASAP7_75t_R + PLACED ( 110000 10000 ) N ;
    - enable_and AND2x2_ASAP7_75t_R + PLACED ( 120000 10000 ) N ;
    - enable_or OR2x2_ASAP7_75t_R + PLACED ( 130000 10000 ) N ;
    - enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 140000 10000 ) N ;
    - write_inverter INVx1_ASAP7_75t_R + PLACED ( 100000 20000 ) N ;
    - write_mux AO22x1_ASAP7_75t_R + PLACED ( 110000 20000 ) N ;
    - address_nand NAND2xp5_ASAP7_75t_R + PLACED ( 120000 20000 ) N ;
    - address_nor NOR2xp33_ASAP7_75t_R + PLACED ( 130000 20000 ) N ;
    - address_and AND2x2_ASAP7_75t_R + PLACED ( 140000 20000 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 150000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 197443 8012 ) N ;
    - bist_en + NET bist_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 62748 ) N ;
    - bist_re + NET bist_re + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 63748 ) N ;
    - bist_addr[0] + NET bist_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 64748 ) N ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( enable_reg CLK ) ( write_reg CLK ) ( u_code clk ) + USE CLOCK ;
    - bist_en ( PIN bist_en ) ( enable_and B ) ( write_mux B1 ) ( address_nand B )
      ( address_and B ) + USE SIGNAL ;
    - bist_re ( PIN bist_re ) ( enable_or B ) ( write_mux B2 ) + USE SIGNAL ;
    - bist_addr\[0\] ( PIN bist_addr[0] ) ( address_nand A ) + USE SIGNAL ;
    - enable_q ( enable_reg QN ) ( enable_and A ) + USE SIGNAL ;
    - enable_and_y ( enable_and Y ) ( enable_or A ) + USE SIGNAL ;
    - enable_or_y ( enable_or Y ) ( enable_buffer A ) + USE SIGNAL ;
    - macro_enable ( enable_buffer Y ) ( u_code ce_in ) + USE SIGNAL ;
    - write_q ( write_reg QN ) ( write_inverter A ) + USE SIGNAL ;
    - write_y ( write_inverter Y ) ( write_mux A1 ) ( write_mux A2 ) + USE SIGNAL ;
    - macro_write ( write_mux Y ) ( u_code we_in ) + USE SIGNAL ;
    - address_nand_y ( address_nand Y ) ( address_nor A ) ( address_nor B ) + USE SIGNAL ;
    - address_nor_y ( address_nor Y ) ( address_and A ) + USE SIGNAL ;
    - macro_address_0 ( address_and Y ) ( u_code addr_in[0] ) + USE SIGNAL ;
    - floating ( u_code addr_in[1] ) + USE SIGNAL ;
    - tied ( tie_low L ) ( u_code addr_in[2] ) ( u_code addr_in[3] ) ( u_code addr_in[4] )
      ( u_code addr_in[5] ) ( u_code addr_in[6] ) ( u_code addr_in[7] ) ( u_code wd_in[0] )
      ( u_code wd_in[1] ) ( u_code wd_in[2] ) ( u_code wd_in[3] ) ( u_code wd_in[4] )
      ( u_code wd_in[5] ) ( u_code wd_in[6] ) ( u_code wd_in[7] ) ( u_code wd_in[8] )
      ( u_code wd_in[9] ) ( u_code wd_in[10] ) ( u_code wd_in[11] ) ( u_code wd_in[12] )
      ( u_code wd_in[13] ) ( u_code wd_in[14] ) ( u_code wd_in[15] ) ( u_code wd_in[16] )
      ( u_code wd_in[17] ) ( u_code wd_in[18] ) ( u_code wd_in[19] ) ( u_code wd_in[20] )
      ( u_code wd_in[21] ) ( u_code wd_in[22] ) ( u_code wd_in[23] ) ( u_code wd_in[24] )
      ( u_code wd_in[25] ) ( u_code wd_in[26] ) ( u_code wd_in[27] ) ( u_code wd_in[28] )
      ( u_code wd_in[29] ) ( u_code wd_in[30] ) ( u_code wd_in[31] ) ( u_code wd_in[32] )
      ( u_code wd_in[33] ) + USE SIGNAL ;
END NETS
END DESIGN
