VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54270 79380 ) ;
ROW ROW_0 asap7sc7p5t 2160 52380 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 52650 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 52920 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 53190 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 53460 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 53730 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 54000 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 54270 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 54540 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 54810 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 55080 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 55350 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 55620 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 55890 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 56160 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 56430 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 56700 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 56970 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 57240 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 57510 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 57780 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 58050 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 58320 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 58590 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 58860 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 59130 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 59400 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 59670 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 59940 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 60210 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 60480 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 60750 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 61020 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 61290 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 61560 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 61830 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 62100 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 62370 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 62640 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 62910 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 63180 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 63450 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 63720 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 63990 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 64260 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 64530 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 64800 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 65070 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 65340 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 65610 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 65880 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 66150 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 66420 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 66690 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 66960 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 67230 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 67500 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 67770 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 68040 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 68310 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 68580 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 68850 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 69120 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 69390 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 69660 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 69930 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 70200 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 70470 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 70740 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 71010 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 71280 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 71550 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 71820 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 72090 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 72360 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 72630 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 72900 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 73170 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 73440 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 73710 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 73980 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 74250 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 74520 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 74790 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 75060 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 75330 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 75600 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 75870 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 76140 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 76410 FS DO 925 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 76680 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 76950 FS DO 925 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - spare_c00_02_aoi21_1 AOI21x1_ASAP7_75t_L + PLACED ( 15498 64530 ) S ;
    - spare_c00_02_aoi22_1 AOI22x1_ASAP7_75t_L + PLACED ( 14310 64530 ) S ;
    - spare_c00_02_buf2_1 BUFx2_ASAP7_75t_L + PLACED ( 13986 64800 ) FN ;
    - spare_c00_02_inv2_1 INVx2_ASAP7_75t_L + PLACED ( 14256 64800 ) FN ;
    - spare_c00_02_inv2_2 INVx2_ASAP7_75t_L + PLACED ( 14148 65070 ) S ;
    - spare_c00_02_inv2_3 INVx2_ASAP7_75t_L + PLACED ( 14904 64260 ) FN ;
    - spare_c00_02_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 14472 64800 ) N ;
    - spare_c00_02_nand2_2 NAND2x1_ASAP7_75t_L + PLACED ( 14418 65070 ) S ;
    - spare_c00_02_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 15120 64800 ) N ;
    - spare_c00_02_nor2_2 NOR2x1_ASAP7_75t_L + PLACED ( 14796 64800 ) FN ;
    - spare_c00_02_oai21_1 OAI21x1_ASAP7_75t_L + PLACED ( 13338 65070 ) S ;
    - spare_c00_02_oai22_1 OAI22x1_ASAP7_75t_L + PLACED ( 14742 65070 ) FS ;
    - spare_c00_02_sdfh_1 SDFHx1_ASAP7_75t_SL + PLACED ( 13554 64260 ) FN ;
    - spare_c00_02_sdfh_2 SDFHx1_ASAP7_75t_L + PLACED ( 15120 64260 ) N ;
    - spare_c00_02_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 13986 65070 ) S ;
    - spare_c00_02_tielo TIELOx1_ASAP7_75t_L + PLACED ( 15444 64800 ) N ;
    - spare_c00_02_xor2_1 XOR2x1_ASAP7_75t_L + PLACED ( 14850 64530 ) FS ;
    - u_load INVx1_ASAP7_75t_R + PLACED ( 20034 64800 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 27000 12 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 12 ) N ;
END PINS
NETS 5 ;
    - spare_c00_02_tie_low ( spare_c00_02_tielo L ) ( spare_c00_02_inv2_1 A ) ( spare_c00_02_inv2_2 A ) ( spare_c00_02_inv2_3 A ) ( spare_c00_02_buf2_1 A ) ( spare_c00_02_nand2_1 A ) ( spare_c00_02_nand2_2 A ) ( spare_c00_02_nand2_2 B ) ( spare_c00_02_aoi21_1 A1 ) ( spare_c00_02_aoi21_1 A2 ) ( spare_c00_02_aoi21_1 B ) ( spare_c00_02_aoi22_1 A1 ) ( spare_c00_02_aoi22_1 A2 ) ( spare_c00_02_aoi22_1 B1 ) ( spare_c00_02_aoi22_1 B2 ) ( spare_c00_02_xor2_1 A ) ( spare_c00_02_xor2_1 B ) ( spare_c00_02_sdfh_1 D ) ( spare_c00_02_sdfh_1 SE ) ( spare_c00_02_sdfh_1 SI ) ( spare_c00_02_sdfh_2 D ) ( spare_c00_02_sdfh_2 SE ) ( spare_c00_02_sdfh_2 SI ) + USE SIGNAL ;
    - spare_c00_02_tie_high ( spare_c00_02_tiehi H ) ( spare_c00_02_nor2_1 A ) ( spare_c00_02_nor2_1 B ) ( spare_c00_02_nor2_2 A ) ( spare_c00_02_nor2_2 B ) ( spare_c00_02_oai21_1 A1 ) ( spare_c00_02_oai21_1 A2 ) ( spare_c00_02_oai21_1 B ) ( spare_c00_02_oai22_1 A1 ) ( spare_c00_02_oai22_1 A2 ) ( spare_c00_02_oai22_1 B1 ) ( spare_c00_02_oai22_1 B2 ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_c00_02_sdfh_1 CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( spare_c00_02_sdfh_2 CLK ) + USE SIGNAL ;
    - load_a ( spare_c00_02_inv2_1 Y ) ( u_load A ) + USE SIGNAL ;
END NETS
END DESIGN
