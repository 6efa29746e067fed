# kva_attn netlist with two spare modules, one lacking its XOR2, with a NAND2 input on logic and an
# unclocked flop, and a register far from both, for the target check's own test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kva_attn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 197046 122580 ) ;
COMPONENTS 28 ;
    - near_reg SDFHx1_ASAP7_75t_R + PLACED ( 12000 20000 ) N ;
    - far_reg SDFHx1_ASAP7_75t_R + PLACED ( 150000 100000 ) N ;
    - clock_buffer BUFx4f_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - spare_0_invx2_0 INVx2_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - spare_0_invx2_1 INVx2_ASAP7_75t_L + PLACED ( 11000 10000 ) N ;
    - spare_0_nand2x1_2 NAND2x1_ASAP7_75t_L + PLACED ( 12000 10000 ) N ;
    - spare_0_nand2x1_3 NAND2x1_ASAP7_75t_L + PLACED ( 13000 10000 ) N ;
    - spare_0_nor2x1_4 NOR2x1_ASAP7_75t_L + PLACED ( 14000 10000 ) N ;
    - spare_0_nor2x1_5 NOR2x1_ASAP7_75t_L + PLACED ( 15000 10000 ) N ;
    - spare_0_aoi21x1_6 AOI21x1_ASAP7_75t_L + PLACED ( 16000 10000 ) N ;
    - spare_0_oai21x1_7 OAI21x1_ASAP7_75t_L + PLACED ( 17000 10000 ) N ;
    - spare_0_ao22x1_8 AO22x1_ASAP7_75t_L + PLACED ( 18000 10000 ) N ;
    - spare_0_xor2x1_9 XOR2x1_ASAP7_75t_L + PLACED ( 19000 10000 ) N ;
    - spare_0_dffasrhqnx1_10 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
    - spare_0_tielox1_11 TIELOx1_ASAP7_75t_L + PLACED ( 21000 10000 ) N ;
    - spare_0_tiehix1_12 TIEHIx1_ASAP7_75t_L + PLACED ( 22000 10000 ) N ;
    - spare_1_invx2_0 INVx2_ASAP7_75t_L + PLACED ( 30000 10000 ) N ;
    - spare_1_invx2_1 INVx2_ASAP7_75t_L + PLACED ( 31000 10000 ) N ;
    - spare_1_nand2x1_2 NAND2x1_ASAP7_75t_L + PLACED ( 32000 10000 ) N ;
    - spare_1_nand2x1_3 NAND2x1_ASAP7_75t_L + PLACED ( 33000 10000 ) N ;
    - spare_1_nor2x1_4 NOR2x1_ASAP7_75t_L + PLACED ( 34000 10000 ) N ;
    - spare_1_nor2x1_5 NOR2x1_ASAP7_75t_L + PLACED ( 35000 10000 ) N ;
    - spare_1_aoi21x1_6 AOI21x1_ASAP7_75t_L + PLACED ( 36000 10000 ) N ;
    - spare_1_oai21x1_7 OAI21x1_ASAP7_75t_L + PLACED ( 37000 10000 ) N ;
    - spare_1_ao22x1_8 AO22x1_ASAP7_75t_L + PLACED ( 38000 10000 ) N ;
    - spare_1_dffasrhqnx1_10 DFFASRHQNx1_ASAP7_75t_L + PLACED ( 39000 10000 ) N ;
    - spare_1_tielox1_11 TIELOx1_ASAP7_75t_L + PLACED ( 40000 10000 ) N ;
    - spare_1_tiehix1_12 TIEHIx1_ASAP7_75t_L + PLACED ( 41000 10000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 197003 8012 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clock_buffer A ) ;
    - clock_leaf ( clock_buffer Y ) ( near_reg CLK ) ( far_reg CLK ) ( spare_0_dffasrhqnx1_10 CLK ) ;
    - near_q ( near_reg QN ) ( spare_1_nand2x1_2 B ) ;
    - spare_0_tie_low ( spare_0_invx2_0 A ) ( spare_0_invx2_1 A ) ( spare_0_nand2x1_2 A ) ( spare_0_nand2x1_2 B ) ( spare_0_nand2x1_3 A ) ( spare_0_nand2x1_3 B ) ( spare_0_nor2x1_4 A ) ( spare_0_nor2x1_4 B ) ( spare_0_nor2x1_5 A ) ( spare_0_nor2x1_5 B ) ( spare_0_aoi21x1_6 A1 ) ( spare_0_aoi21x1_6 A2 ) ( spare_0_aoi21x1_6 B ) ( spare_0_oai21x1_7 A1 ) ( spare_0_oai21x1_7 A2 ) ( spare_0_oai21x1_7 B ) ( spare_0_ao22x1_8 A1 ) ( spare_0_ao22x1_8 A2 ) ( spare_0_ao22x1_8 B1 ) ( spare_0_ao22x1_8 B2 ) ( spare_0_xor2x1_9 A ) ( spare_0_xor2x1_9 B ) ( spare_0_dffasrhqnx1_10 D ) ( spare_0_tielox1_11 L ) ;
    - spare_0_tie_high ( spare_0_dffasrhqnx1_10 SETN ) ( spare_0_dffasrhqnx1_10 RESETN ) ( spare_0_tiehix1_12 H ) ;
    - spare_1_tie_low ( spare_1_invx2_0 A ) ( spare_1_invx2_1 A ) ( spare_1_nand2x1_2 A ) ( spare_1_nand2x1_3 A ) ( spare_1_nand2x1_3 B ) ( spare_1_nor2x1_4 A ) ( spare_1_nor2x1_4 B ) ( spare_1_nor2x1_5 A ) ( spare_1_nor2x1_5 B ) ( spare_1_aoi21x1_6 A1 ) ( spare_1_aoi21x1_6 A2 ) ( spare_1_aoi21x1_6 B ) ( spare_1_oai21x1_7 A1 ) ( spare_1_oai21x1_7 A2 ) ( spare_1_oai21x1_7 B ) ( spare_1_ao22x1_8 A1 ) ( spare_1_ao22x1_8 A2 ) ( spare_1_ao22x1_8 B1 ) ( spare_1_ao22x1_8 B2 ) ( spare_1_dffasrhqnx1_10 D ) ( spare_1_tielox1_11 L ) ;
    - spare_1_tie_high ( spare_1_dffasrhqnx1_10 SETN ) ( spare_1_dffasrhqnx1_10 RESETN ) ( spare_1_tiehix1_12 H ) ;
END NETS
END DESIGN
