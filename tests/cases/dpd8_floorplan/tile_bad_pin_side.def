# Written by generate.tcl in this folder (tclsh generate.tcl), case tile_bad_pin_side
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_lane_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 74644 86670 ) ;
ROW ROW_0 asap7sc7p5t 18306 270 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 18306 540 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 18306 810 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 18306 1080 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 18306 1350 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 18306 1620 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 18306 1890 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 18306 2160 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 18306 2430 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 18306 2700 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 18306 2970 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 18306 3240 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 18306 3510 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 18306 3780 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 18306 4050 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 18306 4320 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 18306 4590 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 18306 4860 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 18306 5130 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 18306 5400 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 18306 5670 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 18306 5940 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 18306 6210 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 18306 6480 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 18306 6750 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 18306 7020 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 18306 7290 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 18306 7560 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 18306 7830 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 18306 8100 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 18306 8370 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 18306 8640 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 18306 8910 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 18306 9180 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 18306 9450 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 18306 9720 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 18306 9990 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 18306 10260 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 18306 10530 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 18306 10800 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 18306 11070 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 18306 11340 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 18306 11610 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 18306 11880 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 18306 12150 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 18306 12420 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 18306 12690 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 18306 12960 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 18306 13230 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 18306 13500 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 18306 13770 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 18306 14040 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 18306 14310 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 18306 14580 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 18306 14850 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 18306 15120 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 18306 15390 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 18306 15660 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 18306 15930 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 18306 16200 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 18306 16470 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 18306 16740 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 18306 17010 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 18306 17280 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 18306 17550 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 18306 17820 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 18306 18090 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 18306 18360 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 18306 18630 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 18306 18900 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 18306 19170 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 18306 19440 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 18306 19710 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 18306 19980 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 18306 20250 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 18306 20520 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 18306 20790 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 18306 21060 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 18306 21330 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 18306 21600 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 18306 21870 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 18306 22140 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 18306 22410 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 18306 22680 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 18306 22950 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 18306 23220 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 18306 23490 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 18306 23760 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 18306 24030 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 18306 24300 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 18306 24570 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 18306 24840 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 18306 25110 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 18306 25380 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 18306 25650 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 18306 25920 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 18306 26190 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 18306 26460 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 18306 26730 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 18306 27000 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 18306 27270 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 18306 27540 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 18306 27810 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 18306 28080 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 18306 28350 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 18306 28620 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 18306 28890 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 18306 29160 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 18306 29430 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 18306 29700 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 18306 29970 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 18306 30240 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 18306 30510 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 18306 30780 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 18306 31050 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 18306 31320 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 18306 31590 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 18306 31860 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 18306 32130 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 18306 32400 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 18306 32670 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 18306 32940 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 18306 33210 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 18306 33480 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 18306 33750 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 18306 34020 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 18306 34290 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 18306 34560 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 18306 34830 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 18306 35100 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 18306 35370 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 18306 35640 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 18306 35910 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 18306 36180 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 18306 36450 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 18306 36720 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 18306 36990 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 18306 37260 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 18306 37530 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 18306 37800 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 18306 38070 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 18306 38340 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 18306 38610 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 18306 38880 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 18306 39150 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 18306 39420 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 18306 39690 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 18306 39960 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 18306 40230 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 18306 40500 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 18306 40770 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 18306 41040 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 18306 41310 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 18306 41580 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 18306 41850 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 18306 42120 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 18306 42390 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 18306 42660 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 18306 42930 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 18306 43200 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 18306 43470 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 18306 43740 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 18306 44010 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 18306 44280 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 18306 44550 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 18306 44820 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 18306 45090 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 18306 45360 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 18306 45630 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 18306 45900 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 18306 46170 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 18306 46440 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 18306 46710 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 18306 46980 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 18306 47250 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 18306 47520 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 18306 47790 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 18306 48060 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 18306 48330 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 18306 48600 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 18306 48870 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 18306 49140 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 18306 49410 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 18306 49680 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 18306 49950 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 18306 50220 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 18306 50490 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 18306 50760 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 18306 51030 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 18306 51300 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 18306 51570 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 18306 51840 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 18306 52110 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 18306 52380 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 18306 52650 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 18306 52920 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 18306 53190 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 18306 53460 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 18306 53730 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 18306 54000 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 18306 54270 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 18306 54540 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 18306 54810 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 18306 55080 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 18306 55350 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 18306 55620 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 18306 55890 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 18306 56160 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 18306 56430 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 18306 56700 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 18306 56970 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 18306 57240 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 18306 57510 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 18306 57780 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 18306 58050 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 18306 58320 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 18306 58590 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 18306 58860 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 18306 59130 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 18306 59400 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 18306 59670 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 18306 59940 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 18306 60210 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 18306 60480 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 18306 60750 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 18306 61020 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 18306 61290 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 18306 61560 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 18306 61830 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 18306 62100 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 18306 62370 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 18306 62640 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 18306 62910 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 18306 63180 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 18306 63450 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 18306 63720 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 18306 63990 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 18306 64260 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 18306 64530 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 18306 64800 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 18306 65070 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 18306 65340 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 18306 65610 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 18306 65880 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 18306 66150 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 18306 66420 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 18306 66690 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 18306 66960 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 18306 67230 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 18306 67500 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 18306 67770 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 18306 68040 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 18306 68310 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 18306 68580 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 18306 68850 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 18306 69120 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 18306 69390 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 18306 69660 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 18306 69930 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 18306 70200 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 18306 70470 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 18306 70740 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 18306 71010 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 18306 71280 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 18306 71550 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 18306 71820 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 18306 72090 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 18306 72360 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 18306 72630 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 18306 72900 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 18306 73170 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 18306 73440 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 18306 73710 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 18306 73980 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 18306 74250 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 18306 74520 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 18306 74790 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 18306 75060 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 18306 75330 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 18306 75600 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 18306 75870 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 18306 76140 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 18306 76410 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 18306 76680 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 18306 76950 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 18306 77220 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 18306 77490 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 18306 77760 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 18306 78030 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 18306 78300 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 18306 78570 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 18306 78840 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 18306 79110 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 18306 79380 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 18306 79650 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 18306 79920 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 18306 80190 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 18306 80460 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 18306 80730 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 18306 81000 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 18306 81270 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 18306 81540 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 18306 81810 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 18306 82080 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 18306 82350 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 18306 82620 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 18306 82890 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 18306 83160 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 18306 83430 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 18306 83700 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 18306 83970 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 18306 84240 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 18306 84510 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 18306 84780 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 18306 85050 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 18306 85320 N DO 704 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 18306 85590 FS DO 704 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 18306 85860 N DO 704 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_lane.g_delay\[0\].u_basis_a.u_macro fakeram_256x128 + FIXED ( 540 1848 ) S + HALO 1000 1000 1000 1000 ;
    - u_lane.g_delay\[0\].u_basis_b.u_macro fakeram_256x128 + FIXED ( 57368 1848 ) FS + HALO 1000 1000 1000 1000 ;
    - u_lane.stage0 SDFHx1_ASAP7_75t_L + PLACED ( 21600 10800 ) N ;
    - u_lane.stage1 SDFHx1_ASAP7_75t_L + PLACED ( 24300 10800 ) N ;
    - u_lane.stage2 SDFHx1_ASAP7_75t_L + PLACED ( 27000 10800 ) N ;
    - u_lane.gate ICGx1_ASAP7_75t_L + PLACED ( 21600 13500 ) N ;
    - scan_en_buffer BUFx2_ASAP7_75t_L + PLACED ( 21600 16200 ) N ;
END COMPONENTS
PINS 12 ;
    - basis_in[0] + NET basis_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 20016 42 ) N ;
    - basis_in[1] + NET basis_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 20976 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 21936 42 ) N ;
    - rst + NET rst + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 22896 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 23856 42 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 24816 42 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 25776 42 ) N ;
    - sum_valid + NET sum_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 26736 42 ) N ;
    - basis_out[0] + NET basis_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 27696 42 ) N ;
    - basis_out[1] + NET basis_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 60000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M7 ( -272 -42000 ) ( 272 42000 ) + FIXED ( 30000 43335 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER M7 ( -272 -42000 ) ( 272 42000 ) + FIXED ( 35400 43335 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 30000 270 ) ( * 86400 )
      NEW M6 288 + SHAPE STRIPE ( 540 5400 ) ( 74104 * )
      NEW M5 120 + SHAPE STRIPE ( 27300 270 ) ( * 86400 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 35400 270 ) ( * 86400 )
      NEW M6 288 + SHAPE STRIPE ( 540 10800 ) ( 74104 * )
      NEW M5 120 + SHAPE STRIPE ( 32700 270 ) ( * 86400 ) ;
END SPECIALNETS
NETS 7 ;
    - scan_in ( PIN scan_in ) ( u_lane.stage0 SI ) ;
    - link0 ( u_lane.stage0 QN ) ( u_lane.stage1 SI ) + ROUTED M3 ( 21816 10900 ) ( * 12000 )
      NEW M3 ( 21816 12000 ) VIA34
      NEW M4 ( 21816 12000 ) VIA45
      NEW M5 ( 21816 12000 ) ( * 14000 ) ;
    - link1 ( u_lane.stage1 QN ) ( u_lane.stage2 SI ) ;
    - scan_out ( PIN scan_out ) ( u_lane.stage2 QN ) ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer A ) ;
    - scan_en_buffered ( scan_en_buffer Y ) ( u_lane.stage0 SE ) ( u_lane.stage1 SE ) ( u_lane.stage2 SE ) ( u_lane.gate SE ) ;
    - clk ( PIN clk ) ( u_lane.stage0 CLK ) ( u_lane.stage1 CLK ) ( u_lane.stage2 CLK ) ( u_lane.gate CLK ) ( u_lane.g_delay\[0\].u_basis_a.u_macro clk ) ( u_lane.g_delay\[0\].u_basis_b.u_macro clk ) ;
END NETS
END DESIGN
