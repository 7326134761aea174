VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmt_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 700 BY 1 STEP 54 0 ;
TRACKS X 116 DO 499 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 499 STEP 80 LAYER Pad ;
TRACKS X 116 DO 499 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 499 STEP 80 LAYER M9 ;
TRACKS X 116 DO 499 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 499 STEP 80 LAYER M8 ;
TRACKS X 16 DO 625 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M7 ;
TRACKS X 60 DO 832 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 625 STEP 64 LAYER M6 ;
TRACKS X 12 DO 833 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 833 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1110 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 833 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1111 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 148 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 148 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 148 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 148 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 148 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 148 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 148 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1111 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 1111 STEP 36 LAYER M1 ;
COMPONENTS 60 ;
    - clock_branch_0 BUFx2_ASAP7_75t_R + PLACED ( 17550 1890 ) FS ;
    - clock_branch_1 BUFx2_ASAP7_75t_R + PLACED ( 17604 1620 ) N ;
    - clock_branch_2 BUFx2_ASAP7_75t_R + PLACED ( 17874 1620 ) N ;
    - clock_branch_3 BUFx2_ASAP7_75t_R + PLACED ( 17442 2160 ) N ;
    - clock_branch_4 BUFx2_ASAP7_75t_R + PLACED ( 17820 1890 ) FS ;
    - clock_branch_5 BUFx2_ASAP7_75t_R + PLACED ( 17712 2160 ) N ;
    - clock_branch_6 BUFx2_ASAP7_75t_R + PLACED ( 18090 1890 ) FS ;
    - clock_branch_7 BUFx2_ASAP7_75t_R + PLACED ( 18360 1890 ) FS ;
    - delay_0 HB4xp67_ASAP7_75t_R + PLACED ( 18252 3240 ) N ;
    - delay_1 HB4xp67_ASAP7_75t_R + PLACED ( 18090 3510 ) FS ;
    - delay_10 HB4xp67_ASAP7_75t_R + PLACED ( 18684 4590 ) FS ;
    - delay_11 HB4xp67_ASAP7_75t_R + PLACED ( 18684 4860 ) N ;
    - delay_12 HB4xp67_ASAP7_75t_R + PLACED ( 19062 4860 ) N ;
    - delay_13 HB4xp67_ASAP7_75t_R + PLACED ( 19062 5130 ) FS ;
    - delay_14 HB4xp67_ASAP7_75t_R + PLACED ( 19440 5130 ) FS ;
    - delay_15 HB4xp67_ASAP7_75t_R + PLACED ( 19548 4860 ) N ;
    - delay_16 HB4xp67_ASAP7_75t_R + PLACED ( 19818 4590 ) FS ;
    - delay_17 HB4xp67_ASAP7_75t_R + PLACED ( 19926 4860 ) N ;
    - delay_18 HB4xp67_ASAP7_75t_R + PLACED ( 20196 5130 ) FS ;
    - delay_19 HB4xp67_ASAP7_75t_R + PLACED ( 20358 4590 ) FS ;
    - delay_2 HB4xp67_ASAP7_75t_R + PLACED ( 18036 3780 ) N ;
    - delay_20 HB4xp67_ASAP7_75t_R + PLACED ( 20304 4860 ) N ;
    - delay_21 HB4xp67_ASAP7_75t_R + PLACED ( 20736 4590 ) FS ;
    - delay_22 HB4xp67_ASAP7_75t_R + PLACED ( 20682 4860 ) N ;
    - delay_23 HB4xp67_ASAP7_75t_R + PLACED ( 21060 4860 ) N ;
    - delay_24 HB4xp67_ASAP7_75t_R + PLACED ( 21438 4860 ) N ;
    - delay_25 HB4xp67_ASAP7_75t_R + PLACED ( 21438 4590 ) FS ;
    - delay_26 HB4xp67_ASAP7_75t_R + PLACED ( 21816 4590 ) FS ;
    - delay_27 HB4xp67_ASAP7_75t_R + PLACED ( 21762 4320 ) N ;
    - delay_28 HB4xp67_ASAP7_75t_R + PLACED ( 21924 4860 ) N ;
    - delay_29 HB4xp67_ASAP7_75t_R + PLACED ( 22140 4320 ) N ;
    - delay_3 HB4xp67_ASAP7_75t_R + PLACED ( 17766 4320 ) N ;
    - delay_30 HB4xp67_ASAP7_75t_R + PLACED ( 22194 4050 ) FS ;
    - delay_31 HB4xp67_ASAP7_75t_R + PLACED ( 22518 4320 ) N ;
    - delay_32 HB4xp67_ASAP7_75t_R + PLACED ( 22572 4050 ) FS ;
    - delay_33 HB4xp67_ASAP7_75t_R + PLACED ( 22464 3780 ) N ;
    - delay_34 HB4xp67_ASAP7_75t_R + PLACED ( 22518 3510 ) FS ;
    - delay_35 HB4xp67_ASAP7_75t_R + PLACED ( 22518 3240 ) N ;
    - delay_36 HB4xp67_ASAP7_75t_R + PLACED ( 22464 2970 ) FS ;
    - delay_37 HB4xp67_ASAP7_75t_R + PLACED ( 22356 2700 ) N ;
    - delay_38 HB4xp67_ASAP7_75t_R + PLACED ( 21978 2700 ) N ;
    - delay_39 HB4xp67_ASAP7_75t_R + PLACED ( 21870 2430 ) FS ;
    - delay_4 HB4xp67_ASAP7_75t_R + PLACED ( 18036 4050 ) FS ;
    - delay_5 HB4xp67_ASAP7_75t_R + PLACED ( 17874 4590 ) FS ;
    - delay_6 HB4xp67_ASAP7_75t_R + PLACED ( 18144 4320 ) N ;
    - delay_7 HB4xp67_ASAP7_75t_R + PLACED ( 18252 4590 ) FS ;
    - delay_8 HB4xp67_ASAP7_75t_R + PLACED ( 18360 5130 ) FS ;
    - delay_9 HB4xp67_ASAP7_75t_R + PLACED ( 18306 4860 ) N ;
    - gather AND5x1_ASAP7_75t_R + PLACED ( 20628 1620 ) N ;
    - gen_lane\[0\].u_buffer.gen_entry\[0\].mem_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 18360 1620 ) N ;
    - gen_lane\[0\].u_buffer.head_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 19548 1620 ) N ;
    - gen_lane\[0\].u_buffer.rd_gray_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 19170 2430 ) FS ;
    - gen_lane\[0\].u_buffer.rd_gray_q\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 19224 2970 ) FS ;
    - gen_lane\[0\].u_buffer.u_rd_gray_sync.meta_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 19764 2160 ) N ;
    - gen_lane\[0\].u_buffer.u_rd_gray_sync.meta_q\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 19926 1890 ) FS ;
    - gen_lane\[0\].u_buffer.u_wr_gray_sync.meta_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20520 2700 ) N ;
    - gen_lane\[0\].u_buffer.u_wr_gray_sync.meta_q\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 20844 2160 ) N ;
    - gen_lane\[0\].u_buffer.wr_gray_q\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 2700 ) N ;
    - gen_lane\[0\].u_buffer.wr_gray_q\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 17820 2970 ) FS ;
    - late_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 18846 1890 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20268 42 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19980 42 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20172 42 ) N ;
    - rx_clk_0 + NET rx_clk_0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20076 42 ) N ;
END PINS
NETS 63 ;
    - cb0 ( clock_branch_1 A ) ( clock_branch_0 Y ) + USE SIGNAL ;
    - cb1 ( clock_branch_2 A ) ( clock_branch_1 Y ) + USE SIGNAL ;
    - cb2 ( clock_branch_3 A ) ( clock_branch_2 Y ) + USE SIGNAL ;
    - cb3 ( clock_branch_4 A ) ( clock_branch_3 Y ) + USE SIGNAL ;
    - cb4 ( clock_branch_5 A ) ( clock_branch_4 Y ) + USE SIGNAL ;
    - cb5 ( clock_branch_6 A ) ( clock_branch_5 Y ) + USE SIGNAL ;
    - cb6 ( clock_branch_7 A ) ( clock_branch_6 Y ) + USE SIGNAL ;
    - cb7 ( late_flop CLK ) ( clock_branch_7 Y ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( gen_lane\[0\].u_buffer.u_wr_gray_sync.meta_q\[1\] CLK ) ( gen_lane\[0\].u_buffer.u_wr_gray_sync.meta_q\[0\] CLK ) ( gen_lane\[0\].u_buffer.rd_gray_q\[1\] CLK ) ( gen_lane\[0\].u_buffer.rd_gray_q\[0\] CLK ) ( gen_lane\[0\].u_buffer.head_q\[0\] CLK ) + USE SIGNAL ;
    - din ( PIN din ) ( late_flop D ) ( gen_lane\[0\].u_buffer.wr_gray_q\[1\] D ) ( gen_lane\[0\].u_buffer.wr_gray_q\[0\] D ) ( gen_lane\[0\].u_buffer.rd_gray_q\[1\] D ) ( gen_lane\[0\].u_buffer.rd_gray_q\[0\] D ) ( gen_lane\[0\].u_buffer.gen_entry\[0\].mem_q\[0\] D ) + USE SIGNAL ;
    - dout ( PIN dout ) ( gather Y ) + USE SIGNAL ;
    - hq ( gen_lane\[0\].u_buffer.head_q\[0\] QN ) ( gather D ) + USE SIGNAL ;
    - lq ( late_flop QN ) ( gather E ) + USE SIGNAL ;
    - mq ( gen_lane\[0\].u_buffer.head_q\[0\] D ) ( gen_lane\[0\].u_buffer.gen_entry\[0\].mem_q\[0\] QN ) + USE SIGNAL ;
    - rg0 ( gen_lane\[0\].u_buffer.u_rd_gray_sync.meta_q\[0\] D ) ( gen_lane\[0\].u_buffer.rd_gray_q\[0\] QN ) + USE SIGNAL ;
    - rg1 ( gen_lane\[0\].u_buffer.u_rd_gray_sync.meta_q\[1\] D ) ( gen_lane\[0\].u_buffer.rd_gray_q\[1\] QN ) + USE SIGNAL ;
    - rs0 ( gen_lane\[0\].u_buffer.u_rd_gray_sync.meta_q\[0\] QN ) ( gather B ) + USE SIGNAL ;
    - rs1 ( gen_lane\[0\].u_buffer.u_rd_gray_sync.meta_q\[1\] QN ) ( gather C ) + USE SIGNAL ;
    - rx_clk_0 ( PIN rx_clk_0 ) ( gen_lane\[0\].u_buffer.wr_gray_q\[1\] CLK ) ( gen_lane\[0\].u_buffer.wr_gray_q\[0\] CLK ) ( gen_lane\[0\].u_buffer.u_rd_gray_sync.meta_q\[1\] CLK ) ( gen_lane\[0\].u_buffer.u_rd_gray_sync.meta_q\[0\] CLK ) ( gen_lane\[0\].u_buffer.gen_entry\[0\].mem_q\[0\] CLK ) ( clock_branch_0 A ) + USE SIGNAL ;
    - wd0 ( delay_1 A ) ( delay_0 Y ) + USE SIGNAL ;
    - wd1 ( delay_2 A ) ( delay_1 Y ) + USE SIGNAL ;
    - wd10 ( delay_11 A ) ( delay_10 Y ) + USE SIGNAL ;
    - wd11 ( delay_12 A ) ( delay_11 Y ) + USE SIGNAL ;
    - wd12 ( delay_13 A ) ( delay_12 Y ) + USE SIGNAL ;
    - wd13 ( delay_14 A ) ( delay_13 Y ) + USE SIGNAL ;
    - wd14 ( delay_15 A ) ( delay_14 Y ) + USE SIGNAL ;
    - wd15 ( delay_16 A ) ( delay_15 Y ) + USE SIGNAL ;
    - wd16 ( delay_17 A ) ( delay_16 Y ) + USE SIGNAL ;
    - wd17 ( delay_18 A ) ( delay_17 Y ) + USE SIGNAL ;
    - wd18 ( delay_19 A ) ( delay_18 Y ) + USE SIGNAL ;
    - wd19 ( delay_20 A ) ( delay_19 Y ) + USE SIGNAL ;
    - wd2 ( delay_3 A ) ( delay_2 Y ) + USE SIGNAL ;
    - wd20 ( delay_21 A ) ( delay_20 Y ) + USE SIGNAL ;
    - wd21 ( delay_22 A ) ( delay_21 Y ) + USE SIGNAL ;
    - wd22 ( delay_23 A ) ( delay_22 Y ) + USE SIGNAL ;
    - wd23 ( delay_24 A ) ( delay_23 Y ) + USE SIGNAL ;
    - wd24 ( delay_25 A ) ( delay_24 Y ) + USE SIGNAL ;
    - wd25 ( delay_26 A ) ( delay_25 Y ) + USE SIGNAL ;
    - wd26 ( delay_27 A ) ( delay_26 Y ) + USE SIGNAL ;
    - wd27 ( delay_28 A ) ( delay_27 Y ) + USE SIGNAL ;
    - wd28 ( delay_29 A ) ( delay_28 Y ) + USE SIGNAL ;
    - wd29 ( delay_30 A ) ( delay_29 Y ) + USE SIGNAL ;
    - wd3 ( delay_4 A ) ( delay_3 Y ) + USE SIGNAL ;
    - wd30 ( delay_31 A ) ( delay_30 Y ) + USE SIGNAL ;
    - wd31 ( delay_32 A ) ( delay_31 Y ) + USE SIGNAL ;
    - wd32 ( delay_33 A ) ( delay_32 Y ) + USE SIGNAL ;
    - wd33 ( delay_34 A ) ( delay_33 Y ) + USE SIGNAL ;
    - wd34 ( delay_35 A ) ( delay_34 Y ) + USE SIGNAL ;
    - wd35 ( delay_36 A ) ( delay_35 Y ) + USE SIGNAL ;
    - wd36 ( delay_37 A ) ( delay_36 Y ) + USE SIGNAL ;
    - wd37 ( delay_38 A ) ( delay_37 Y ) + USE SIGNAL ;
    - wd38 ( delay_39 A ) ( delay_38 Y ) + USE SIGNAL ;
    - wd39 ( gen_lane\[0\].u_buffer.u_wr_gray_sync.meta_q\[1\] D ) ( delay_39 Y ) + USE SIGNAL ;
    - wd4 ( delay_5 A ) ( delay_4 Y ) + USE SIGNAL ;
    - wd5 ( delay_6 A ) ( delay_5 Y ) + USE SIGNAL ;
    - wd6 ( delay_7 A ) ( delay_6 Y ) + USE SIGNAL ;
    - wd7 ( delay_8 A ) ( delay_7 Y ) + USE SIGNAL ;
    - wd8 ( delay_9 A ) ( delay_8 Y ) + USE SIGNAL ;
    - wd9 ( delay_9 Y ) ( delay_10 A ) + USE SIGNAL ;
    - wg0 ( gen_lane\[0\].u_buffer.wr_gray_q\[0\] QN ) ( gen_lane\[0\].u_buffer.u_wr_gray_sync.meta_q\[0\] D ) + USE SIGNAL ;
    - wg1 ( gen_lane\[0\].u_buffer.wr_gray_q\[1\] QN ) ( delay_0 A ) + USE SIGNAL ;
    - ws0 ( gen_lane\[0\].u_buffer.u_wr_gray_sync.meta_q\[0\] QN ) + USE SIGNAL ;
    - ws1 ( gen_lane\[0\].u_buffer.u_wr_gray_sync.meta_q\[1\] QN ) ( gather A ) + USE SIGNAL ;
END NETS
END DESIGN
