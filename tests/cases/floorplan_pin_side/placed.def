VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jam_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 181008 61020 ) ;
ROW ROW_0 asap7sc7p5t 864 540 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 810 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 864 1080 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 864 1350 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 864 1620 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 864 1890 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 864 2160 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 864 2430 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 864 2700 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 864 2970 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 864 3240 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 864 3510 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 864 3780 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 864 4050 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 864 4320 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 864 4590 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 864 4860 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 864 5130 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 864 5400 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 864 5670 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 864 5940 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 864 6210 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 864 6480 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 864 6750 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 864 7020 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 864 7290 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 864 7560 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 864 7830 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 864 8100 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 864 8370 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 864 8640 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 864 8910 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 864 9180 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 864 9450 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 864 9720 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 864 9990 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 864 10260 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 864 10530 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 864 10800 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 864 11070 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 864 11340 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 864 11610 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 864 11880 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 864 12150 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 864 12420 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 864 12690 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 864 12960 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 864 13230 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 864 13500 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 864 13770 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 864 14040 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 864 14310 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 864 14580 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 864 14850 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 864 15120 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 864 15390 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 864 15660 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 864 15930 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 864 16200 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 864 16470 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 864 16740 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 864 17010 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 864 17280 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 864 17550 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 864 17820 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 864 18090 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 864 18360 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 864 18630 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 864 18900 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 864 19170 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 864 19440 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 864 19710 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 864 19980 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 864 20250 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 864 20520 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 864 20790 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 864 21060 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 864 21330 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 864 21600 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 864 21870 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 864 22140 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 864 22410 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 864 22680 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 864 22950 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 864 23220 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 864 23490 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 864 23760 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 864 24030 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 864 24300 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 864 24570 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 864 24840 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 864 25110 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 864 25380 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 864 25650 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 864 25920 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 864 26190 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 864 26460 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 864 26730 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 864 27000 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 864 27270 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 864 27540 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 864 27810 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 864 28080 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 864 28350 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 864 28620 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 864 28890 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 864 29160 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 864 29430 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 864 29700 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 864 29970 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 864 30240 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 864 30510 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 864 30780 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 864 31050 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 864 31320 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 864 31590 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 864 31860 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 864 32130 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 864 32400 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 864 32670 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 864 32940 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 864 33210 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 864 33480 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 864 33750 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 864 34020 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 864 34290 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 864 34560 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 864 34830 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 864 35100 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 864 35370 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 864 35640 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 864 35910 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 864 36180 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 864 36450 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 864 36720 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 864 36990 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 864 37260 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 864 37530 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 864 37800 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 864 38070 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 864 38340 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 864 38610 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 864 38880 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 864 39150 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 864 39420 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 864 39690 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 864 39960 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 864 40230 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 864 40500 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 864 40770 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 864 41040 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 864 41310 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 864 41580 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 864 41850 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 864 42120 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 864 42390 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 864 42660 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 864 42930 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 864 43200 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 864 43470 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 864 43740 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 864 44010 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 864 44280 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 864 44550 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 864 44820 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 864 45090 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 864 45360 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 864 45630 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 864 45900 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 864 46170 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 864 46440 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 864 46710 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 864 46980 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 864 47250 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 864 47520 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 864 47790 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 864 48060 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 864 48330 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 864 48600 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 864 48870 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 864 49140 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 864 49410 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 864 49680 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 864 49950 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 864 50220 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 864 50490 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 864 50760 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 864 51030 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 864 51300 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 864 51570 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 864 51840 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 864 52110 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 864 52380 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 864 52650 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 864 52920 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 864 53190 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 864 53460 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 864 53730 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 864 54000 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 864 54270 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 864 54540 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 864 54810 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 864 55080 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 864 55350 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 864 55620 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 864 55890 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 864 56160 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 864 56430 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 864 56700 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 864 56970 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 864 57240 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 864 57510 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 864 57780 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 864 58050 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 864 58320 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 864 58590 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 864 58860 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 864 59130 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 864 59400 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 864 59670 FS DO 3320 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 864 59940 N DO 3320 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 864 60210 FS DO 3320 BY 1 STEP 54 0 ;
COMPONENTS 78 ;
    - spare_00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 90504 5940 ) N ;
    - spare_00_inv_2 INVx1_ASAP7_75t_L + FIXED ( 91800 5940 ) N ;
    - spare_00_buf_1 BUFx4_ASAP7_75t_L + FIXED ( 93096 5940 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 94392 5940 ) N ;
    - spare_00_nand2_2 NAND2x1_ASAP7_75t_L + FIXED ( 95688 5940 ) N ;
    - spare_00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 96984 5940 ) N ;
    - spare_00_nor2_2 NOR2x1_ASAP7_75t_L + FIXED ( 98280 5940 ) N ;
    - spare_00_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 99576 5940 ) N ;
    - spare_00_tiehi_1 TIEHIx1_ASAP7_75t_R + FIXED ( 100872 5940 ) N ;
    - spare_00_aoi21_1 AOI21x1_ASAP7_75t_L + FIXED ( 102168 5940 ) N ;
    - spare_00_oai21_1 OAI21x1_ASAP7_75t_L + FIXED ( 103464 5940 ) N ;
    - spare_00_aoi22_1 AOI22x1_ASAP7_75t_L + FIXED ( 104760 5940 ) N ;
    - spare_00_xor2_1 XOR2x1_ASAP7_75t_L + FIXED ( 106056 5940 ) N ;
    - spare_00_dff_1 DFFHQNx1_ASAP7_75t_R + FIXED ( 107352 5940 ) N ;
    - chain0_inverter INVx1_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 30726 540 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 60588 540 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 90450 540 ) N ;
    - chain1_inverter INVx1_ASAP7_75t_R + PLACED ( 120312 540 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 150174 540 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 864 810 ) FS ;
    - chain1_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 30726 810 ) FS ;
    - chain2_inverter INVx1_ASAP7_75t_R + PLACED ( 60588 810 ) FS ;
    - chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 90450 810 ) FS ;
    - chain2_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 120312 810 ) FS ;
    - chain2_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 150174 810 ) FS ;
    - chain3_inverter INVx1_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 30726 1080 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 60588 1080 ) N ;
    - chain3_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 90450 1080 ) N ;
    - chain4_inverter INVx1_ASAP7_75t_R + PLACED ( 120312 1080 ) N ;
    - chain4_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 150174 1080 ) N ;
    - chain4_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 864 1350 ) FS ;
    - chain4_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 30726 1350 ) FS ;
    - chain5_inverter INVx1_ASAP7_75t_R + PLACED ( 60588 1350 ) FS ;
    - chain5_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 90450 1350 ) FS ;
    - chain5_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 120312 1350 ) FS ;
    - chain5_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 150174 1350 ) FS ;
    - chain6_inverter INVx1_ASAP7_75t_R + PLACED ( 864 1620 ) N ;
    - chain6_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 30726 1620 ) N ;
    - chain6_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 60588 1620 ) N ;
    - chain6_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 90450 1620 ) N ;
    - chain7_inverter INVx1_ASAP7_75t_R + PLACED ( 120312 1620 ) N ;
    - chain7_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 150174 1620 ) N ;
    - chain7_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 864 1890 ) FS ;
    - chain7_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 30726 1890 ) FS ;
    - chain8_inverter INVx1_ASAP7_75t_R + PLACED ( 60588 1890 ) FS ;
    - chain8_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 90450 1890 ) FS ;
    - chain8_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 120312 1890 ) FS ;
    - chain8_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 150174 1890 ) FS ;
    - chain9_inverter INVx1_ASAP7_75t_R + PLACED ( 864 2160 ) N ;
    - chain9_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 30726 2160 ) N ;
    - chain9_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 60588 2160 ) N ;
    - chain9_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 90450 2160 ) N ;
    - chain10_inverter INVx1_ASAP7_75t_R + PLACED ( 120312 2160 ) N ;
    - chain10_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 150174 2160 ) N ;
    - chain10_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 864 2430 ) FS ;
    - chain10_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 30726 2430 ) FS ;
    - chain11_inverter INVx1_ASAP7_75t_R + PLACED ( 60588 2430 ) FS ;
    - chain11_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 90450 2430 ) FS ;
    - chain11_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 120312 2430 ) FS ;
    - chain11_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 150174 2430 ) FS ;
    - chain12_inverter INVx1_ASAP7_75t_R + PLACED ( 864 2700 ) N ;
    - chain12_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 30726 2700 ) N ;
    - chain12_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 60588 2700 ) N ;
    - chain12_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 90450 2700 ) N ;
    - chain13_inverter INVx1_ASAP7_75t_R + PLACED ( 120312 2700 ) N ;
    - chain13_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 150174 2700 ) N ;
    - chain13_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 864 2970 ) FS ;
    - chain13_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 30726 2970 ) FS ;
    - chain14_inverter INVx1_ASAP7_75t_R + PLACED ( 60588 2970 ) FS ;
    - chain14_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 90450 2970 ) FS ;
    - chain14_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 120312 2970 ) FS ;
    - chain14_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 150174 2970 ) FS ;
    - chain15_inverter INVx1_ASAP7_75t_R + PLACED ( 864 3240 ) N ;
    - chain15_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 30726 3240 ) N ;
    - chain15_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 60588 3240 ) N ;
    - chain15_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 90450 3240 ) N ;
END COMPONENTS
PINS 41 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 840 ) N ;
    - rx_rst_n + NET rx_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1320 ) N ;
    - rx_word[0] + NET rx_word[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 1800 ) N ;
    - rx_word[1] + NET rx_word[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 180966 3240 ) N ;
    - tx_word[0] + NET tx_word[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 180966 840 ) N ;
    - tx_word[1] + NET tx_word[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 180966 1320 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1008 42 ) N ;
    - tx_clk + NET tx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1296 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1584 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1872 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2160 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2448 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2736 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3024 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3312 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3600 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3888 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4176 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4464 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4752 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5040 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5328 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5616 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5904 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6192 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6480 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6768 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7056 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7344 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7632 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7920 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8208 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8496 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8784 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9072 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9360 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9648 42 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9936 42 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10224 42 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10512 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10800 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 90504 540 ) ( 90504 60480 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 864 540 ) ( 180144 540 ) ;
END SPECIALNETS
NETS 73 ;
    - chain0_flop0_QN ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain0_flop1_QN ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - chain10_flop0_QN ( chain10_flop0 QN ) ( chain10_flop1 SI ) + USE SIGNAL ;
    - chain10_flop1_QN ( chain10_flop1 QN ) ( chain10_flop2 SI ) + USE SIGNAL ;
    - chain11_flop0_QN ( chain11_flop0 QN ) ( chain11_flop1 SI ) + USE SIGNAL ;
    - chain11_flop1_QN ( chain11_flop1 QN ) ( chain11_flop2 SI ) + USE SIGNAL ;
    - chain12_flop0_QN ( chain12_flop0 QN ) ( chain12_flop1 SI ) + USE SIGNAL ;
    - chain12_flop1_QN ( chain12_flop1 QN ) ( chain12_flop2 SI ) + USE SIGNAL ;
    - chain13_flop0_QN ( chain13_flop0 QN ) ( chain13_flop1 SI ) + USE SIGNAL ;
    - chain13_flop1_QN ( chain13_flop1 QN ) ( chain13_flop2 SI ) + USE SIGNAL ;
    - chain14_flop0_QN ( chain14_flop0 QN ) ( chain14_flop1 SI ) + USE SIGNAL ;
    - chain14_flop1_QN ( chain14_flop1 QN ) ( chain14_flop2 SI ) + USE SIGNAL ;
    - chain15_flop0_QN ( chain15_flop0 QN ) ( chain15_flop1 SI ) + USE SIGNAL ;
    - chain15_flop1_QN ( chain15_flop1 QN ) ( chain15_flop2 SI ) + USE SIGNAL ;
    - chain1_flop0_QN ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - chain1_flop1_QN ( chain1_flop1 QN ) ( chain1_flop2 SI ) + USE SIGNAL ;
    - chain2_flop0_QN ( chain2_flop0 QN ) ( chain2_flop1 SI ) + USE SIGNAL ;
    - chain2_flop1_QN ( chain2_flop1 QN ) ( chain2_flop2 SI ) + USE SIGNAL ;
    - chain3_flop0_QN ( chain3_flop0 QN ) ( chain3_flop1 SI ) + USE SIGNAL ;
    - chain3_flop1_QN ( chain3_flop1 QN ) ( chain3_flop2 SI ) + USE SIGNAL ;
    - chain4_flop0_QN ( chain4_flop0 QN ) ( chain4_flop1 SI ) + USE SIGNAL ;
    - chain4_flop1_QN ( chain4_flop1 QN ) ( chain4_flop2 SI ) + USE SIGNAL ;
    - chain5_flop0_QN ( chain5_flop0 QN ) ( chain5_flop1 SI ) + USE SIGNAL ;
    - chain5_flop1_QN ( chain5_flop1 QN ) ( chain5_flop2 SI ) + USE SIGNAL ;
    - chain6_flop0_QN ( chain6_flop0 QN ) ( chain6_flop1 SI ) + USE SIGNAL ;
    - chain6_flop1_QN ( chain6_flop1 QN ) ( chain6_flop2 SI ) + USE SIGNAL ;
    - chain7_flop0_QN ( chain7_flop0 QN ) ( chain7_flop1 SI ) + USE SIGNAL ;
    - chain7_flop1_QN ( chain7_flop1 QN ) ( chain7_flop2 SI ) + USE SIGNAL ;
    - chain8_flop0_QN ( chain8_flop0 QN ) ( chain8_flop1 SI ) + USE SIGNAL ;
    - chain8_flop1_QN ( chain8_flop1 QN ) ( chain8_flop2 SI ) + USE SIGNAL ;
    - chain9_flop0_QN ( chain9_flop0 QN ) ( chain9_flop1 SI ) + USE SIGNAL ;
    - chain9_flop1_QN ( chain9_flop1 QN ) ( chain9_flop2 SI ) + USE SIGNAL ;
    - core_clk ( chain3_flop0 CLK ) ( chain3_flop1 CLK ) ( chain3_flop2 CLK ) ( chain4_flop0 CLK ) ( chain4_flop1 CLK ) ( chain4_flop2 CLK ) ( chain5_flop0 CLK ) ( chain5_flop1 CLK ) ( chain5_flop2 CLK ) ( chain6_flop0 CLK ) ( chain6_flop1 CLK ) ( chain6_flop2 CLK ) ( chain7_flop0 CLK ) ( chain7_flop1 CLK ) ( chain7_flop2 CLK ) ( chain8_flop0 CLK ) ( chain8_flop1 CLK ) ( chain8_flop2 CLK ) ( chain9_flop0 CLK ) ( chain9_flop1 CLK ) ( chain9_flop2 CLK ) ( chain10_flop0 CLK ) ( chain10_flop1 CLK ) ( chain10_flop2 CLK ) ( chain11_flop0 CLK ) ( chain11_flop1 CLK ) ( chain11_flop2 CLK ) ( chain12_flop0 CLK ) ( chain12_flop1 CLK ) ( chain12_flop2 CLK ) ( chain13_flop0 CLK ) ( chain13_flop1 CLK ) ( chain13_flop2 CLK ) ( chain14_flop0 CLK ) ( chain14_flop1 CLK ) ( chain14_flop2 CLK ) ( chain15_flop0 CLK ) ( chain15_flop1 CLK ) ( chain15_flop2 CLK ) ( PIN core_clk ) + USE SIGNAL ;
    - rx_clk ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain0_flop2 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain1_flop2 CLK ) ( PIN rx_clk ) ( PIN rx_clk ) + USE SIGNAL ;
    - rx_rst_n ( PIN rx_rst_n ) + USE SIGNAL ;
    - rx_word[0] ( PIN rx_word[0] ) + USE SIGNAL ;
    - rx_word[1] ( PIN rx_word[1] ) + USE SIGNAL ;
    - scan_en ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ( chain1_flop2 SE ) ( chain2_flop0 SE ) ( chain2_flop1 SE ) ( chain2_flop2 SE ) ( chain3_flop0 SE ) ( chain3_flop1 SE ) ( chain3_flop2 SE ) ( chain4_flop0 SE ) ( chain4_flop1 SE ) ( chain4_flop2 SE ) ( chain5_flop0 SE ) ( chain5_flop1 SE ) ( chain5_flop2 SE ) ( chain6_flop0 SE ) ( chain6_flop1 SE ) ( chain6_flop2 SE ) ( chain7_flop0 SE ) ( chain7_flop1 SE ) ( chain7_flop2 SE ) ( chain8_flop0 SE ) ( chain8_flop1 SE ) ( chain8_flop2 SE ) ( chain9_flop0 SE ) ( chain9_flop1 SE ) ( chain9_flop2 SE ) ( chain10_flop0 SE ) ( chain10_flop1 SE ) ( chain10_flop2 SE ) ( chain11_flop0 SE ) ( chain11_flop1 SE ) ( chain11_flop2 SE ) ( chain12_flop0 SE ) ( chain12_flop1 SE ) ( chain12_flop2 SE ) ( chain13_flop0 SE ) ( chain13_flop1 SE ) ( chain13_flop2 SE ) ( chain14_flop0 SE ) ( chain14_flop1 SE ) ( chain14_flop2 SE ) ( chain15_flop0 SE ) ( chain15_flop1 SE ) ( chain15_flop2 SE ) ( PIN scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_flop0 SI ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_flop0 SI ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12_flop0 SI ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13_flop0 SI ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14_flop0 SI ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15_flop0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop0 SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop0 SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop0 SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop0 SI ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_flop0 SI ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_flop0 SI ) + USE SIGNAL ;
    - scan_out[0] ( chain0_flop2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[10] ( chain10_flop2 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_out[11] ( chain11_flop2 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_out[12] ( chain12_flop2 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_out[13] ( chain13_flop2 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_out[14] ( chain14_flop2 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_out[15] ( chain15_flop2 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_out[1] ( chain1_flop2 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( chain2_flop2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( chain3_flop2 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( chain4_flop2 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( chain5_flop2 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( chain6_flop2 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( chain7_flop2 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_out[8] ( chain8_flop2 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_out[9] ( chain9_flop2 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - tx_clk ( chain2_flop0 CLK ) ( chain2_flop1 CLK ) ( chain2_flop2 CLK ) ( PIN tx_clk ) + USE SIGNAL ;
    - tx_word[0] ( PIN tx_word[0] ) + USE SIGNAL ;
    - tx_word[1] ( PIN tx_word[1] ) + USE SIGNAL ;
END NETS
END DESIGN
