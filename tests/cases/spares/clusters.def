# Two spare clusters beside two logic cells, for the spare check's tests
VERSION 5.8 ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70000 20000 ) ;
COMPONENTS 17 ;
- logic_a BUFx2_ASAP7_75t_R + PLACED ( 5000 10000 ) N ;
- logic_b BUFx2_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
- spare_0_tie TIELOx1_ASAP7_75t_SL + PLACED ( 9000 10000 ) N ;
- spare_0_nand2 NAND2x2_ASAP7_75t_SL + PLACED ( 9216 10000 ) N ;
- spare_0_nor2 NOR2x2_ASAP7_75t_SL + PLACED ( 9648 10000 ) N ;
- spare_0_inv INVx3_ASAP7_75t_SL + PLACED ( 10080 10000 ) N ;
- spare_0_ao22 AO22x2_ASAP7_75t_SL + PLACED ( 10404 10000 ) N ;
- spare_0_xor2 XOR2x2_ASAP7_75t_SL + PLACED ( 11052 10000 ) N ;
- spare_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 11700 10000 ) N ;
- spare_1_tie TIELOx1_ASAP7_75t_SL + PLACED ( 40000 10000 ) N ;
- spare_1_nand2 NAND2x2_ASAP7_75t_SL + PLACED ( 40216 10000 ) N ;
- spare_1_nor2 NOR2x2_ASAP7_75t_SL + PLACED ( 40648 10000 ) N ;
- spare_1_inv INVx3_ASAP7_75t_SL + PLACED ( 41080 10000 ) N ;
- spare_1_ao22 AO22x2_ASAP7_75t_SL + PLACED ( 41404 10000 ) N ;
- spare_1_xor2 XOR2x2_ASAP7_75t_SL + PLACED ( 42052 10000 ) N ;
- spare_1_flop SDFHx1_ASAP7_75t_L + PLACED ( 42700 10000 ) N ;
END COMPONENTS
NETS 3 ;
- spare_0_low ( spare_0_tie L ) ( spare_0_nand2 A ) ( spare_0_nand2 B ) ( spare_0_nor2 A ) ( spare_0_nor2 B ) ( spare_0_inv A ) ( spare_0_ao22 A1 ) ( spare_0_ao22 A2 ) ( spare_0_ao22 B1 ) ( spare_0_ao22 B2 ) ( spare_0_xor2 A ) ( spare_0_xor2 B ) ( spare_0_flop D ) + USE SIGNAL ;
- spare_1_low ( spare_1_tie L ) ( spare_1_nand2 A ) ( spare_1_nand2 B ) ( spare_1_nor2 A ) ( spare_1_nor2 B ) ( spare_1_inv A ) ( spare_1_ao22 A1 ) ( spare_1_ao22 A2 ) ( spare_1_ao22 B1 ) ( spare_1_ao22 B2 ) ( spare_1_xor2 A ) ( spare_1_xor2 B ) ( spare_1_flop D ) + USE SIGNAL ;
- logic_net ( logic_a Y ) ( logic_b A ) + USE SIGNAL ;
END NETS
END DESIGN
