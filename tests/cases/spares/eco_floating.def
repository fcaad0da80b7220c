VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 154 ;
- spare_0_INV_1 INVx1_ASAP7_75t_R + FIXED ( 15000 15000 ) N ;
- spare_0_INV_2 INVx1_ASAP7_75t_R + FIXED ( 15162 15000 ) N ;
- spare_0_NAND2_1 NAND2x1_ASAP7_75t_R + FIXED ( 15324 15000 ) N ;
- spare_0_NOR2_1 NOR2x1_ASAP7_75t_R + FIXED ( 15648 15000 ) N ;
- spare_0_AOI21_1 AOI21x1_ASAP7_75t_R + FIXED ( 15972 15000 ) N ;
- spare_0_OAI21_1 OAI21x1_ASAP7_75t_R + FIXED ( 16404 15000 ) N ;
- spare_0_AO22_1 AO22x1_ASAP7_75t_R + FIXED ( 16836 15000 ) N ;
- spare_0_XOR2_1 XOR2x1_ASAP7_75t_R + FIXED ( 17322 15000 ) N ;
- spare_0_BUF_1 BUFx2_ASAP7_75t_R + FIXED ( 17970 15000 ) N ;
- spare_0_TIELO_1 TIELOx1_ASAP7_75t_R + FIXED ( 18240 15000 ) N ;
- spare_1_INV_1 INVx1_ASAP7_75t_R + FIXED ( 15000 40000 ) N ;
- spare_1_INV_2 INVx1_ASAP7_75t_R + FIXED ( 15162 40000 ) N ;
- spare_1_NAND2_1 NAND2x1_ASAP7_75t_R + FIXED ( 15324 40000 ) N ;
- spare_1_NOR2_1 NOR2x1_ASAP7_75t_R + FIXED ( 15648 40000 ) N ;
- spare_1_AOI21_1 AOI21x1_ASAP7_75t_R + FIXED ( 15972 40000 ) N ;
- spare_1_OAI21_1 OAI21x1_ASAP7_75t_R + FIXED ( 16404 40000 ) N ;
- spare_1_AO22_1 AO22x1_ASAP7_75t_R + FIXED ( 16836 40000 ) N ;
- spare_1_XOR2_1 XOR2x1_ASAP7_75t_R + FIXED ( 17322 40000 ) N ;
- spare_1_BUF_1 BUFx2_ASAP7_75t_R + FIXED ( 17970 40000 ) N ;
- spare_1_TIELO_1 TIELOx1_ASAP7_75t_R + FIXED ( 18240 40000 ) N ;
- spare_2_INV_1 INVx1_ASAP7_75t_R + FIXED ( 15000 65000 ) N ;
- spare_2_INV_2 INVx1_ASAP7_75t_R + FIXED ( 15162 65000 ) N ;
- spare_2_NAND2_1 NAND2x1_ASAP7_75t_R + FIXED ( 15324 65000 ) N ;
- spare_2_NOR2_1 NOR2x1_ASAP7_75t_R + FIXED ( 15648 65000 ) N ;
- spare_2_AOI21_1 AOI21x1_ASAP7_75t_R + FIXED ( 15972 65000 ) N ;
- spare_2_OAI21_1 OAI21x1_ASAP7_75t_R + FIXED ( 16404 65000 ) N ;
- spare_2_AO22_1 AO22x1_ASAP7_75t_R + FIXED ( 16836 65000 ) N ;
- spare_2_XOR2_1 XOR2x1_ASAP7_75t_R + FIXED ( 17322 65000 ) N ;
- spare_2_BUF_1 BUFx2_ASAP7_75t_R + FIXED ( 17970 65000 ) N ;
- spare_2_TIELO_1 TIELOx1_ASAP7_75t_R + FIXED ( 18240 65000 ) N ;
- spare_3_INV_1 INVx1_ASAP7_75t_R + FIXED ( 40000 15000 ) N ;
- spare_3_INV_2 INVx1_ASAP7_75t_R + FIXED ( 40162 15000 ) N ;
- spare_3_NAND2_1 NAND2x1_ASAP7_75t_R + FIXED ( 40324 15000 ) N ;
- spare_3_NOR2_1 NOR2x1_ASAP7_75t_R + FIXED ( 40648 15000 ) N ;
- spare_3_AOI21_1 AOI21x1_ASAP7_75t_R + FIXED ( 40972 15000 ) N ;
- spare_3_OAI21_1 OAI21x1_ASAP7_75t_R + FIXED ( 41404 15000 ) N ;
- spare_3_AO22_1 AO22x1_ASAP7_75t_R + FIXED ( 41836 15000 ) N ;
- spare_3_XOR2_1 XOR2x1_ASAP7_75t_R + FIXED ( 42322 15000 ) N ;
- spare_3_BUF_1 BUFx2_ASAP7_75t_R + FIXED ( 42970 15000 ) N ;
- spare_3_TIELO_1 TIELOx1_ASAP7_75t_R + FIXED ( 43240 15000 ) N ;
- spare_4_INV_1 INVx1_ASAP7_75t_R + FIXED ( 40000 40000 ) N ;
- spare_4_INV_2 INVx1_ASAP7_75t_R + FIXED ( 40162 40000 ) N ;
- spare_4_NAND2_1 NAND2x1_ASAP7_75t_R + FIXED ( 40324 40000 ) N ;
- spare_4_NOR2_1 NOR2x1_ASAP7_75t_R + FIXED ( 40648 40000 ) N ;
- spare_4_AOI21_1 AOI21x1_ASAP7_75t_R + FIXED ( 40972 40000 ) N ;
- spare_4_OAI21_1 OAI21x1_ASAP7_75t_R + FIXED ( 41404 40000 ) N ;
- spare_4_AO22_1 AO22x1_ASAP7_75t_R + FIXED ( 41836 40000 ) N ;
- spare_4_XOR2_1 XOR2x1_ASAP7_75t_R + FIXED ( 42322 40000 ) N ;
- spare_4_BUF_1 BUFx2_ASAP7_75t_R + FIXED ( 42970 40000 ) N ;
- spare_4_TIELO_1 TIELOx1_ASAP7_75t_R + FIXED ( 43240 40000 ) N ;
- spare_5_INV_1 INVx1_ASAP7_75t_R + FIXED ( 40000 65000 ) N ;
- spare_5_INV_2 INVx1_ASAP7_75t_R + FIXED ( 40162 65000 ) N ;
- spare_5_NAND2_1 NAND2x1_ASAP7_75t_R + FIXED ( 40324 65000 ) N ;
- spare_5_NOR2_1 NOR2x1_ASAP7_75t_R + FIXED ( 40648 65000 ) N ;
- spare_5_AOI21_1 AOI21x1_ASAP7_75t_R + FIXED ( 40972 65000 ) N ;
- spare_5_OAI21_1 OAI21x1_ASAP7_75t_R + FIXED ( 41404 65000 ) N ;
- spare_5_AO22_1 AO22x1_ASAP7_75t_R + FIXED ( 41836 65000 ) N ;
- spare_5_XOR2_1 XOR2x1_ASAP7_75t_R + FIXED ( 42322 65000 ) N ;
- spare_5_BUF_1 BUFx2_ASAP7_75t_R + FIXED ( 42970 65000 ) N ;
- spare_5_TIELO_1 TIELOx1_ASAP7_75t_R + FIXED ( 43240 65000 ) N ;
- spare_6_INV_1 INVx1_ASAP7_75t_R + FIXED ( 65000 15000 ) N ;
- spare_6_INV_2 INVx1_ASAP7_75t_R + FIXED ( 65162 15000 ) N ;
- spare_6_NAND2_1 NAND2x1_ASAP7_75t_R + FIXED ( 65324 15000 ) N ;
- spare_6_NOR2_1 NOR2x1_ASAP7_75t_R + FIXED ( 65648 15000 ) N ;
- spare_6_AOI21_1 AOI21x1_ASAP7_75t_R + FIXED ( 65972 15000 ) N ;
- spare_6_OAI21_1 OAI21x1_ASAP7_75t_R + FIXED ( 66404 15000 ) N ;
- spare_6_AO22_1 AO22x1_ASAP7_75t_R + FIXED ( 66836 15000 ) N ;
- spare_6_XOR2_1 XOR2x1_ASAP7_75t_R + FIXED ( 67322 15000 ) N ;
- spare_6_BUF_1 BUFx2_ASAP7_75t_R + FIXED ( 67970 15000 ) N ;
- spare_6_TIELO_1 TIELOx1_ASAP7_75t_R + FIXED ( 68240 15000 ) N ;
- spare_7_INV_1 INVx1_ASAP7_75t_R + FIXED ( 65000 40000 ) N ;
- spare_7_INV_2 INVx1_ASAP7_75t_R + FIXED ( 65162 40000 ) N ;
- spare_7_NAND2_1 NAND2x1_ASAP7_75t_R + FIXED ( 65324 40000 ) N ;
- spare_7_NOR2_1 NOR2x1_ASAP7_75t_R + FIXED ( 65648 40000 ) N ;
- spare_7_AOI21_1 AOI21x1_ASAP7_75t_R + FIXED ( 65972 40000 ) N ;
- spare_7_OAI21_1 OAI21x1_ASAP7_75t_R + FIXED ( 66404 40000 ) N ;
- spare_7_AO22_1 AO22x1_ASAP7_75t_R + FIXED ( 66836 40000 ) N ;
- spare_7_XOR2_1 XOR2x1_ASAP7_75t_R + FIXED ( 67322 40000 ) N ;
- spare_7_BUF_1 BUFx2_ASAP7_75t_R + FIXED ( 67970 40000 ) N ;
- spare_7_TIELO_1 TIELOx1_ASAP7_75t_R + FIXED ( 68240 40000 ) N ;
- spare_8_INV_1 INVx1_ASAP7_75t_R + FIXED ( 65000 65000 ) N ;
- spare_8_INV_2 INVx1_ASAP7_75t_R + FIXED ( 65162 65000 ) N ;
- spare_8_NAND2_1 NAND2x1_ASAP7_75t_R + FIXED ( 65324 65000 ) N ;
- spare_8_NOR2_1 NOR2x1_ASAP7_75t_R + FIXED ( 65648 65000 ) N ;
- spare_8_AOI21_1 AOI21x1_ASAP7_75t_R + FIXED ( 65972 65000 ) N ;
- spare_8_OAI21_1 OAI21x1_ASAP7_75t_R + FIXED ( 66404 65000 ) N ;
- spare_8_AO22_1 AO22x1_ASAP7_75t_R + FIXED ( 66836 65000 ) N ;
- spare_8_XOR2_1 XOR2x1_ASAP7_75t_R + FIXED ( 67322 65000 ) N ;
- spare_8_BUF_1 BUFx2_ASAP7_75t_R + FIXED ( 67970 65000 ) N ;
- spare_8_TIELO_1 TIELOx1_ASAP7_75t_R + FIXED ( 68240 65000 ) N ;
- logic_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
- logic_1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 15000 ) N ;
- logic_2 SDFHx1_ASAP7_75t_R + PLACED ( 5000 25000 ) N ;
- logic_3 SDFHx1_ASAP7_75t_R + PLACED ( 5000 35000 ) N ;
- logic_4 SDFHx1_ASAP7_75t_R + PLACED ( 5000 45000 ) N ;
- logic_5 SDFHx1_ASAP7_75t_R + PLACED ( 5000 55000 ) N ;
- logic_6 SDFHx1_ASAP7_75t_R + PLACED ( 5000 65000 ) N ;
- logic_7 SDFHx1_ASAP7_75t_R + PLACED ( 5000 75000 ) N ;
- logic_8 SDFHx1_ASAP7_75t_R + PLACED ( 15000 5000 ) N ;
- logic_9 SDFHx1_ASAP7_75t_R + PLACED ( 15000 15000 ) N ;
- logic_10 SDFHx1_ASAP7_75t_R + PLACED ( 15000 25000 ) N ;
- logic_11 SDFHx1_ASAP7_75t_R + PLACED ( 15000 35000 ) N ;
- logic_12 SDFHx1_ASAP7_75t_R + PLACED ( 15000 45000 ) N ;
- logic_13 SDFHx1_ASAP7_75t_R + PLACED ( 15000 55000 ) N ;
- logic_14 SDFHx1_ASAP7_75t_R + PLACED ( 15000 65000 ) N ;
- logic_15 SDFHx1_ASAP7_75t_R + PLACED ( 15000 75000 ) N ;
- logic_16 SDFHx1_ASAP7_75t_R + PLACED ( 25000 5000 ) N ;
- logic_17 SDFHx1_ASAP7_75t_R + PLACED ( 25000 15000 ) N ;
- logic_18 SDFHx1_ASAP7_75t_R + PLACED ( 25000 25000 ) N ;
- logic_19 SDFHx1_ASAP7_75t_R + PLACED ( 25000 35000 ) N ;
- logic_20 SDFHx1_ASAP7_75t_R + PLACED ( 25000 45000 ) N ;
- logic_21 SDFHx1_ASAP7_75t_R + PLACED ( 25000 55000 ) N ;
- logic_22 SDFHx1_ASAP7_75t_R + PLACED ( 25000 65000 ) N ;
- logic_23 SDFHx1_ASAP7_75t_R + PLACED ( 25000 75000 ) N ;
- logic_24 SDFHx1_ASAP7_75t_R + PLACED ( 35000 5000 ) N ;
- logic_25 SDFHx1_ASAP7_75t_R + PLACED ( 35000 15000 ) N ;
- logic_26 SDFHx1_ASAP7_75t_R + PLACED ( 35000 25000 ) N ;
- logic_27 SDFHx1_ASAP7_75t_R + PLACED ( 35000 35000 ) N ;
- logic_28 SDFHx1_ASAP7_75t_R + PLACED ( 35000 45000 ) N ;
- logic_29 SDFHx1_ASAP7_75t_R + PLACED ( 35000 55000 ) N ;
- logic_30 SDFHx1_ASAP7_75t_R + PLACED ( 35000 65000 ) N ;
- logic_31 SDFHx1_ASAP7_75t_R + PLACED ( 35000 75000 ) N ;
- logic_32 SDFHx1_ASAP7_75t_R + PLACED ( 45000 5000 ) N ;
- logic_33 SDFHx1_ASAP7_75t_R + PLACED ( 45000 15000 ) N ;
- logic_34 SDFHx1_ASAP7_75t_R + PLACED ( 45000 25000 ) N ;
- logic_35 SDFHx1_ASAP7_75t_R + PLACED ( 45000 35000 ) N ;
- logic_36 SDFHx1_ASAP7_75t_R + PLACED ( 45000 45000 ) N ;
- logic_37 SDFHx1_ASAP7_75t_R + PLACED ( 45000 55000 ) N ;
- logic_38 SDFHx1_ASAP7_75t_R + PLACED ( 45000 65000 ) N ;
- logic_39 SDFHx1_ASAP7_75t_R + PLACED ( 45000 75000 ) N ;
- logic_40 SDFHx1_ASAP7_75t_R + PLACED ( 55000 5000 ) N ;
- logic_41 SDFHx1_ASAP7_75t_R + PLACED ( 55000 15000 ) N ;
- logic_42 SDFHx1_ASAP7_75t_R + PLACED ( 55000 25000 ) N ;
- logic_43 SDFHx1_ASAP7_75t_R + PLACED ( 55000 35000 ) N ;
- logic_44 SDFHx1_ASAP7_75t_R + PLACED ( 55000 45000 ) N ;
- logic_45 SDFHx1_ASAP7_75t_R + PLACED ( 55000 55000 ) N ;
- logic_46 SDFHx1_ASAP7_75t_R + PLACED ( 55000 65000 ) N ;
- logic_47 SDFHx1_ASAP7_75t_R + PLACED ( 55000 75000 ) N ;
- logic_48 SDFHx1_ASAP7_75t_R + PLACED ( 65000 5000 ) N ;
- logic_49 SDFHx1_ASAP7_75t_R + PLACED ( 65000 15000 ) N ;
- logic_50 SDFHx1_ASAP7_75t_R + PLACED ( 65000 25000 ) N ;
- logic_51 SDFHx1_ASAP7_75t_R + PLACED ( 65000 35000 ) N ;
- logic_52 SDFHx1_ASAP7_75t_R + PLACED ( 65000 45000 ) N ;
- logic_53 SDFHx1_ASAP7_75t_R + PLACED ( 65000 55000 ) N ;
- logic_54 SDFHx1_ASAP7_75t_R + PLACED ( 65000 65000 ) N ;
- logic_55 SDFHx1_ASAP7_75t_R + PLACED ( 65000 75000 ) N ;
- logic_56 SDFHx1_ASAP7_75t_R + PLACED ( 75000 5000 ) N ;
- logic_57 SDFHx1_ASAP7_75t_R + PLACED ( 75000 15000 ) N ;
- logic_58 SDFHx1_ASAP7_75t_R + PLACED ( 75000 25000 ) N ;
- logic_59 SDFHx1_ASAP7_75t_R + PLACED ( 75000 35000 ) N ;
- logic_60 SDFHx1_ASAP7_75t_R + PLACED ( 75000 45000 ) N ;
- logic_61 SDFHx1_ASAP7_75t_R + PLACED ( 75000 55000 ) N ;
- logic_62 SDFHx1_ASAP7_75t_R + PLACED ( 75000 65000 ) N ;
- logic_63 SDFHx1_ASAP7_75t_R + PLACED ( 75000 75000 ) N ;
END COMPONENTS
NETS 75 ;
- spare_0_tie ( spare_0_INV_1 A ) ( spare_0_INV_2 A ) ( spare_0_NOR2_1 A ) ( spare_0_NOR2_1 B ) ( spare_0_AOI21_1 A1 ) ( spare_0_AOI21_1 A2 ) ( spare_0_AOI21_1 B ) ( spare_0_OAI21_1 A1 ) ( spare_0_OAI21_1 A2 ) ( spare_0_OAI21_1 B ) ( spare_0_AO22_1 A1 ) ( spare_0_AO22_1 A2 ) ( spare_0_AO22_1 B1 ) ( spare_0_AO22_1 B2 ) ( spare_0_XOR2_1 A ) ( spare_0_XOR2_1 B ) ( spare_0_BUF_1 A ) ( spare_0_TIELO_1 L ) ;
- spare_1_tie ( spare_1_INV_1 A ) ( spare_1_INV_2 A ) ( spare_1_NAND2_1 A ) ( spare_1_NAND2_1 B ) ( spare_1_NOR2_1 A ) ( spare_1_NOR2_1 B ) ( spare_1_AOI21_1 A1 ) ( spare_1_AOI21_1 A2 ) ( spare_1_AOI21_1 B ) ( spare_1_OAI21_1 A1 ) ( spare_1_OAI21_1 A2 ) ( spare_1_OAI21_1 B ) ( spare_1_AO22_1 A1 ) ( spare_1_AO22_1 A2 ) ( spare_1_AO22_1 B1 ) ( spare_1_AO22_1 B2 ) ( spare_1_XOR2_1 A ) ( spare_1_XOR2_1 B ) ( spare_1_BUF_1 A ) ( spare_1_TIELO_1 L ) ;
- spare_2_tie ( spare_2_INV_1 A ) ( spare_2_INV_2 A ) ( spare_2_NAND2_1 A ) ( spare_2_NAND2_1 B ) ( spare_2_NOR2_1 A ) ( spare_2_NOR2_1 B ) ( spare_2_AOI21_1 A1 ) ( spare_2_AOI21_1 A2 ) ( spare_2_AOI21_1 B ) ( spare_2_OAI21_1 A1 ) ( spare_2_OAI21_1 A2 ) ( spare_2_OAI21_1 B ) ( spare_2_AO22_1 A1 ) ( spare_2_AO22_1 A2 ) ( spare_2_AO22_1 B1 ) ( spare_2_AO22_1 B2 ) ( spare_2_XOR2_1 A ) ( spare_2_XOR2_1 B ) ( spare_2_BUF_1 A ) ( spare_2_TIELO_1 L ) ;
- spare_3_tie ( spare_3_INV_1 A ) ( spare_3_INV_2 A ) ( spare_3_NAND2_1 A ) ( spare_3_NAND2_1 B ) ( spare_3_NOR2_1 A ) ( spare_3_NOR2_1 B ) ( spare_3_AOI21_1 A1 ) ( spare_3_AOI21_1 A2 ) ( spare_3_AOI21_1 B ) ( spare_3_OAI21_1 A1 ) ( spare_3_OAI21_1 A2 ) ( spare_3_OAI21_1 B ) ( spare_3_AO22_1 A1 ) ( spare_3_AO22_1 A2 ) ( spare_3_AO22_1 B1 ) ( spare_3_AO22_1 B2 ) ( spare_3_XOR2_1 A ) ( spare_3_XOR2_1 B ) ( spare_3_BUF_1 A ) ( spare_3_TIELO_1 L ) ;
- spare_4_tie ( spare_4_INV_1 A ) ( spare_4_INV_2 A ) ( spare_4_NAND2_1 A ) ( spare_4_NAND2_1 B ) ( spare_4_NOR2_1 A ) ( spare_4_NOR2_1 B ) ( spare_4_AOI21_1 A1 ) ( spare_4_AOI21_1 A2 ) ( spare_4_AOI21_1 B ) ( spare_4_OAI21_1 A1 ) ( spare_4_OAI21_1 A2 ) ( spare_4_OAI21_1 B ) ( spare_4_AO22_1 A1 ) ( spare_4_AO22_1 A2 ) ( spare_4_AO22_1 B1 ) ( spare_4_AO22_1 B2 ) ( spare_4_XOR2_1 A ) ( spare_4_XOR2_1 B ) ( spare_4_BUF_1 A ) ( spare_4_TIELO_1 L ) ;
- spare_5_tie ( spare_5_INV_1 A ) ( spare_5_INV_2 A ) ( spare_5_NAND2_1 A ) ( spare_5_NAND2_1 B ) ( spare_5_NOR2_1 A ) ( spare_5_NOR2_1 B ) ( spare_5_AOI21_1 A1 ) ( spare_5_AOI21_1 A2 ) ( spare_5_AOI21_1 B ) ( spare_5_OAI21_1 A1 ) ( spare_5_OAI21_1 A2 ) ( spare_5_OAI21_1 B ) ( spare_5_AO22_1 A1 ) ( spare_5_AO22_1 A2 ) ( spare_5_AO22_1 B1 ) ( spare_5_AO22_1 B2 ) ( spare_5_XOR2_1 A ) ( spare_5_XOR2_1 B ) ( spare_5_BUF_1 A ) ( spare_5_TIELO_1 L ) ;
- spare_6_tie ( spare_6_INV_1 A ) ( spare_6_INV_2 A ) ( spare_6_NAND2_1 A ) ( spare_6_NAND2_1 B ) ( spare_6_NOR2_1 A ) ( spare_6_NOR2_1 B ) ( spare_6_AOI21_1 A1 ) ( spare_6_AOI21_1 A2 ) ( spare_6_AOI21_1 B ) ( spare_6_OAI21_1 A1 ) ( spare_6_OAI21_1 A2 ) ( spare_6_OAI21_1 B ) ( spare_6_AO22_1 A1 ) ( spare_6_AO22_1 A2 ) ( spare_6_AO22_1 B1 ) ( spare_6_AO22_1 B2 ) ( spare_6_XOR2_1 A ) ( spare_6_XOR2_1 B ) ( spare_6_BUF_1 A ) ( spare_6_TIELO_1 L ) ;
- spare_7_tie ( spare_7_INV_1 A ) ( spare_7_INV_2 A ) ( spare_7_NAND2_1 A ) ( spare_7_NAND2_1 B ) ( spare_7_NOR2_1 A ) ( spare_7_NOR2_1 B ) ( spare_7_AOI21_1 A1 ) ( spare_7_AOI21_1 A2 ) ( spare_7_AOI21_1 B ) ( spare_7_OAI21_1 A1 ) ( spare_7_OAI21_1 A2 ) ( spare_7_OAI21_1 B ) ( spare_7_AO22_1 A1 ) ( spare_7_AO22_1 A2 ) ( spare_7_AO22_1 B1 ) ( spare_7_AO22_1 B2 ) ( spare_7_XOR2_1 A ) ( spare_7_XOR2_1 B ) ( spare_7_BUF_1 A ) ( spare_7_TIELO_1 L ) ;
- spare_8_tie ( spare_8_INV_1 A ) ( spare_8_INV_2 A ) ( spare_8_NAND2_1 A ) ( spare_8_NAND2_1 B ) ( spare_8_NOR2_1 A ) ( spare_8_NOR2_1 B ) ( spare_8_AOI21_1 A1 ) ( spare_8_AOI21_1 A2 ) ( spare_8_AOI21_1 B ) ( spare_8_OAI21_1 A1 ) ( spare_8_OAI21_1 A2 ) ( spare_8_OAI21_1 B ) ( spare_8_AO22_1 A1 ) ( spare_8_AO22_1 A2 ) ( spare_8_AO22_1 B1 ) ( spare_8_AO22_1 B2 ) ( spare_8_XOR2_1 A ) ( spare_8_XOR2_1 B ) ( spare_8_BUF_1 A ) ( spare_8_TIELO_1 L ) ;
- clock_0 ( logic_0 CLK ) ;
- clock_1 ( logic_1 CLK ) ;
- clock_2 ( logic_2 CLK ) ;
- clock_3 ( logic_3 CLK ) ;
- clock_4 ( logic_4 CLK ) ;
- clock_5 ( logic_5 CLK ) ;
- clock_6 ( logic_6 CLK ) ;
- clock_7 ( logic_7 CLK ) ;
- clock_8 ( logic_8 CLK ) ;
- clock_9 ( logic_9 CLK ) ;
- clock_10 ( logic_10 CLK ) ;
- clock_11 ( logic_11 CLK ) ;
- clock_12 ( logic_12 CLK ) ;
- clock_13 ( logic_13 CLK ) ;
- clock_14 ( logic_14 CLK ) ;
- clock_15 ( logic_15 CLK ) ;
- clock_16 ( logic_16 CLK ) ;
- clock_17 ( logic_17 CLK ) ;
- clock_18 ( logic_18 CLK ) ;
- clock_19 ( logic_19 CLK ) ;
- clock_20 ( logic_20 CLK ) ;
- clock_21 ( logic_21 CLK ) ;
- clock_22 ( logic_22 CLK ) ;
- clock_23 ( logic_23 CLK ) ;
- clock_24 ( logic_24 CLK ) ;
- clock_25 ( logic_25 CLK ) ;
- clock_26 ( logic_26 CLK ) ;
- clock_27 ( logic_27 CLK ) ;
- clock_28 ( logic_28 CLK ) ;
- clock_29 ( logic_29 CLK ) ;
- clock_30 ( logic_30 CLK ) ;
- clock_31 ( logic_31 CLK ) ;
- clock_32 ( logic_32 CLK ) ;
- clock_33 ( logic_33 CLK ) ;
- clock_34 ( logic_34 CLK ) ;
- clock_35 ( logic_35 CLK ) ;
- clock_36 ( logic_36 CLK ) ;
- clock_37 ( logic_37 CLK ) ;
- clock_38 ( logic_38 CLK ) ;
- clock_39 ( logic_39 CLK ) ;
- clock_40 ( logic_40 CLK ) ;
- clock_41 ( logic_41 CLK ) ;
- clock_42 ( logic_42 CLK ) ;
- clock_43 ( logic_43 CLK ) ;
- clock_44 ( logic_44 CLK ) ;
- clock_45 ( logic_45 CLK ) ;
- clock_46 ( logic_46 CLK ) ;
- clock_47 ( logic_47 CLK ) ;
- clock_48 ( logic_48 CLK ) ;
- clock_49 ( logic_49 CLK ) ;
- clock_50 ( logic_50 CLK ) ;
- clock_51 ( logic_51 CLK ) ;
- clock_52 ( logic_52 CLK ) ;
- clock_53 ( logic_53 CLK ) ;
- clock_54 ( logic_54 CLK ) ;
- clock_55 ( logic_55 CLK ) ;
- clock_56 ( logic_56 CLK ) ;
- clock_57 ( logic_57 CLK ) ;
- clock_58 ( logic_58 CLK ) ;
- clock_59 ( logic_59 CLK ) ;
- clock_60 ( logic_60 CLK ) ;
- clock_61 ( logic_61 CLK ) ;
- clock_62 ( logic_62 CLK ) ;
- clock_63 ( logic_63 CLK ) ;
- eco_next ( spare_0_NAND2_1 Y ) ( logic_0 D ) ;
- eco_read ( logic_1 QN ) ( logic_2 SI ) ( spare_0_NAND2_1 A ) ;
END NETS
END DESIGN
