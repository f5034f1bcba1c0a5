VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2160 37800 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2160 38070 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2160 38340 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2160 38610 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38880 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2160 39150 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2160 39420 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2160 39690 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2160 39960 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2160 40230 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2160 40770 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2160 41310 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2160 41580 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2160 42120 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2160 42390 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2160 42660 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2160 42930 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2160 43470 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2160 43740 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2160 44010 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2160 44280 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2160 44550 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2160 44820 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2160 45630 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2160 45900 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2160 46170 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2160 46440 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2160 46710 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2160 46980 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2160 47250 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47520 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 2160 47790 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 2160 48060 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 2160 48330 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 2160 48600 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 2160 48870 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 2160 49140 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 2160 49410 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 2160 49680 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 2160 49950 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 2160 50220 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 2160 50490 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 2160 50760 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 2160 51030 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 2160 51300 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 2160 51570 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 2160 51840 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 2160 52110 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 2160 52380 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 2160 52650 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 2160 52920 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 2160 53190 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 2160 53460 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 2160 53730 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 2160 54000 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 2160 54270 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 2160 54540 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 2160 54810 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 2160 55080 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 2160 55350 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 2160 55620 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 2160 55890 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 2160 56160 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 2160 56430 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 2160 56700 N DO 1772 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 2160 56970 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 2160 57240 N DO 1772 BY 1 STEP 54 0 ;
COMPONENTS 183 ;
    - u_fix_source INVx1_ASAP7_75t_L + PLACED ( 10044 4320 ) N ;
    - u_fix_load INVx1_ASAP7_75t_L + PLACED ( 10800 4320 ) N ;
    - u_sram fakeram7_64x256 + FIXED ( 40014 8100 ) N ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 10800 7560 ) N ;
    - spare_c01_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 11124 7560 ) N ;
    - spare_c01_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 11448 7560 ) N ;
    - spare_c01_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 11772 7560 ) N ;
    - spare_c01_inv_0 INVx2_ASAP7_75t_L + PLACED ( 12096 7560 ) N ;
    - spare_c01_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 12312 7560 ) N ;
    - spare_c01_delay_0 HB1xp67_ASAP7_75t_L + PLACED ( 12690 7560 ) N ;
    - spare_c01_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 12906 7560 ) N ;
    - spare_c01_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 13338 7560 ) N ;
    - spare_c01_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 13770 7560 ) N ;
    - spare_c01_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 10800 7830 ) FS ;
    - spare_c01_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 11448 7830 ) FS ;
    - spare_c01_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 11934 7830 ) FS ;
    - spare_c01_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 13014 7830 ) FS ;
    - spare_c01_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 13176 7830 ) FS ;
    - spare_c02_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 10800 29160 ) N ;
    - spare_c02_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 11124 29160 ) N ;
    - spare_c02_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 11448 29160 ) N ;
    - spare_c02_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 11772 29160 ) N ;
    - spare_c02_inv_0 INVx2_ASAP7_75t_L + PLACED ( 12096 29160 ) N ;
    - spare_c02_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 12312 29160 ) N ;
    - spare_c02_delay_0 HB1xp67_ASAP7_75t_L + PLACED ( 12690 29160 ) N ;
    - spare_c02_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 12906 29160 ) N ;
    - spare_c02_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 13338 29160 ) N ;
    - spare_c02_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 13770 29160 ) N ;
    - spare_c02_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 10800 29430 ) FS ;
    - spare_c02_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 11448 29430 ) FS ;
    - spare_c02_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 11934 29430 ) FS ;
    - spare_c02_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 13014 29430 ) FS ;
    - spare_c02_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 13176 29430 ) FS ;
    - spare_c03_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 10800 50760 ) N ;
    - spare_c03_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 11124 50760 ) N ;
    - spare_c03_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 11448 50760 ) N ;
    - spare_c03_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 11772 50760 ) N ;
    - spare_c03_inv_0 INVx2_ASAP7_75t_L + PLACED ( 12096 50760 ) N ;
    - spare_c03_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 12312 50760 ) N ;
    - spare_c03_delay_0 HB1xp67_ASAP7_75t_L + PLACED ( 12690 50760 ) N ;
    - spare_c03_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 12906 50760 ) N ;
    - spare_c03_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 13338 50760 ) N ;
    - spare_c03_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 13770 50760 ) N ;
    - spare_c03_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 10800 51030 ) FS ;
    - spare_c03_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 11448 51030 ) FS ;
    - spare_c03_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 11934 51030 ) FS ;
    - spare_c03_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 13014 51030 ) FS ;
    - spare_c03_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 13176 51030 ) FS ;
    - spare_c04_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 29160 7560 ) N ;
    - spare_c04_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 29484 7560 ) N ;
    - spare_c04_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 29808 7560 ) N ;
    - spare_c04_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 30132 7560 ) N ;
    - spare_c04_inv_0 INVx2_ASAP7_75t_L + PLACED ( 30456 7560 ) N ;
    - spare_c04_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 30672 7560 ) N ;
    - spare_c04_delay_0 HB1xp67_ASAP7_75t_L + PLACED ( 31050 7560 ) N ;
    - spare_c04_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 31266 7560 ) N ;
    - spare_c04_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 31698 7560 ) N ;
    - spare_c04_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 32130 7560 ) N ;
    - spare_c04_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 29160 7830 ) FS ;
    - spare_c04_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 29808 7830 ) FS ;
    - spare_c04_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 30294 7830 ) FS ;
    - spare_c04_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 31374 7830 ) FS ;
    - spare_c04_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 31536 7830 ) FS ;
    - spare_c05_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 29160 29160 ) N ;
    - spare_c05_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 29484 29160 ) N ;
    - spare_c05_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 29808 29160 ) N ;
    - spare_c05_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 30132 29160 ) N ;
    - spare_c05_inv_0 INVx2_ASAP7_75t_L + PLACED ( 30456 29160 ) N ;
    - spare_c05_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 30672 29160 ) N ;
    - spare_c05_delay_0 HB1xp67_ASAP7_75t_L + PLACED ( 31050 29160 ) N ;
    - spare_c05_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 31266 29160 ) N ;
    - spare_c05_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 31698 29160 ) N ;
    - spare_c05_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 32130 29160 ) N ;
    - spare_c05_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 29160 29430 ) FS ;
    - spare_c05_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 29808 29430 ) FS ;
    - spare_c05_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 30294 29430 ) FS ;
    - spare_c05_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 31374 29430 ) FS ;
    - spare_c05_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 31536 29430 ) FS ;
    - spare_c06_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 29160 50760 ) N ;
    - spare_c06_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 29484 50760 ) N ;
    - spare_c06_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 29808 50760 ) N ;
    - spare_c06_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 30132 50760 ) N ;
    - spare_c06_inv_0 INVx2_ASAP7_75t_L + PLACED ( 30456 50760 ) N ;
    - spare_c06_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 30672 50760 ) N ;
    - spare_c06_delay_0 HB1xp67_ASAP7_75t_L + PLACED ( 31050 50760 ) N ;
    - spare_c06_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 31266 50760 ) N ;
    - spare_c06_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 31698 50760 ) N ;
    - spare_c06_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 32130 50760 ) N ;
    - spare_c06_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 29160 51030 ) FS ;
    - spare_c06_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 29808 51030 ) FS ;
    - spare_c06_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 30294 51030 ) FS ;
    - spare_c06_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 31374 51030 ) FS ;
    - spare_c06_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 31536 51030 ) FS ;
    - spare_c07_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 77760 7560 ) N ;
    - spare_c07_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 78084 7560 ) N ;
    - spare_c07_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 78408 7560 ) N ;
    - spare_c07_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 78732 7560 ) N ;
    - spare_c07_inv_0 INVx2_ASAP7_75t_L + PLACED ( 79056 7560 ) N ;
    - spare_c07_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 79272 7560 ) N ;
    - spare_c07_delay_0 HB1xp67_ASAP7_75t_L + PLACED ( 79650 7560 ) N ;
    - spare_c07_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 79866 7560 ) N ;
    - spare_c07_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 80298 7560 ) N ;
    - spare_c07_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 80730 7560 ) N ;
    - spare_c07_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 77760 7830 ) FS ;
    - spare_c07_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 78408 7830 ) FS ;
    - spare_c07_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 78894 7830 ) FS ;
    - spare_c07_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 79974 7830 ) FS ;
    - spare_c07_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 80136 7830 ) FS ;
    - spare_c08_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 77760 29160 ) N ;
    - spare_c08_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 78084 29160 ) N ;
    - spare_c08_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 78408 29160 ) N ;
    - spare_c08_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 78732 29160 ) N ;
    - spare_c08_inv_0 INVx2_ASAP7_75t_L + PLACED ( 79056 29160 ) N ;
    - spare_c08_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 79272 29160 ) N ;
    - spare_c08_delay_0 HB1xp67_ASAP7_75t_L + PLACED ( 79650 29160 ) N ;
    - spare_c08_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 79866 29160 ) N ;
    - spare_c08_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 80298 29160 ) N ;
    - spare_c08_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 80730 29160 ) N ;
    - spare_c08_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 77760 29430 ) FS ;
    - spare_c08_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 78408 29430 ) FS ;
    - spare_c08_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 78894 29430 ) FS ;
    - spare_c08_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 79974 29430 ) FS ;
    - spare_c08_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 80136 29430 ) FS ;
    - spare_c09_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 77760 50760 ) N ;
    - spare_c09_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 78084 50760 ) N ;
    - spare_c09_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 78408 50760 ) N ;
    - spare_c09_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 78732 50760 ) N ;
    - spare_c09_inv_0 INVx2_ASAP7_75t_L + PLACED ( 79056 50760 ) N ;
    - spare_c09_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 79272 50760 ) N ;
    - spare_c09_delay_0 HB1xp67_ASAP7_75t_L + PLACED ( 79650 50760 ) N ;
    - spare_c09_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 79866 50760 ) N ;
    - spare_c09_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 80298 50760 ) N ;
    - spare_c09_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 80730 50760 ) N ;
    - spare_c09_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 77760 51030 ) FS ;
    - spare_c09_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 78408 51030 ) FS ;
    - spare_c09_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 78894 51030 ) FS ;
    - spare_c09_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 79974 51030 ) FS ;
    - spare_c09_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 80136 51030 ) FS ;
    - spare_c10_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 39960 2700 ) N ;
    - spare_c10_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 40284 2700 ) N ;
    - spare_c10_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 40608 2700 ) N ;
    - spare_c10_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 40932 2700 ) N ;
    - spare_c10_inv_0 INVx2_ASAP7_75t_L + PLACED ( 41256 2700 ) N ;
    - spare_c10_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 41472 2700 ) N ;
    - spare_c10_delay_0 HB1xp67_ASAP7_75t_L + PLACED ( 41850 2700 ) N ;
    - spare_c10_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 42066 2700 ) N ;
    - spare_c10_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 42498 2700 ) N ;
    - spare_c10_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 42930 2700 ) N ;
    - spare_c10_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 39960 2970 ) FS ;
    - spare_c10_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 40608 2970 ) FS ;
    - spare_c10_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 41094 2970 ) FS ;
    - spare_c10_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 42174 2970 ) FS ;
    - spare_c10_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 42336 2970 ) FS ;
    - spare_c11_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 56160 2700 ) N ;
    - spare_c11_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 56484 2700 ) N ;
    - spare_c11_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 56808 2700 ) N ;
    - spare_c11_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 57132 2700 ) N ;
    - spare_c11_inv_0 INVx2_ASAP7_75t_L + PLACED ( 57456 2700 ) N ;
    - spare_c11_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 57672 2700 ) N ;
    - spare_c11_delay_0 HB1xp67_ASAP7_75t_L + PLACED ( 58050 2700 ) N ;
    - spare_c11_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 58266 2700 ) N ;
    - spare_c11_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 58698 2700 ) N ;
    - spare_c11_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 59130 2700 ) N ;
    - spare_c11_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 56160 2970 ) FS ;
    - spare_c11_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 56808 2970 ) FS ;
    - spare_c11_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 57294 2970 ) FS ;
    - spare_c11_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 58374 2970 ) FS ;
    - spare_c11_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 58536 2970 ) FS ;
    - spare_c12_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 56160 56160 ) N ;
    - spare_c12_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 56484 56160 ) N ;
    - spare_c12_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 56808 56160 ) N ;
    - spare_c12_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 57132 56160 ) N ;
    - spare_c12_inv_0 INVx2_ASAP7_75t_L + PLACED ( 57456 56160 ) N ;
    - spare_c12_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 57672 56160 ) N ;
    - spare_c12_delay_0 HB1xp67_ASAP7_75t_L + PLACED ( 58050 56160 ) N ;
    - spare_c12_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 58266 56160 ) N ;
    - spare_c12_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 58698 56160 ) N ;
    - spare_c12_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 59130 56160 ) N ;
    - spare_c12_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 56160 56430 ) FS ;
    - spare_c12_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 56808 56430 ) FS ;
    - spare_c12_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 57294 56430 ) FS ;
    - spare_c12_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 58374 56430 ) FS ;
    - spare_c12_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 58536 56430 ) FS ;
END COMPONENTS
NETS 14 ;
    - eco_in ( u_fix_source Y ) ( spare_c01_nand2_0 A ) ( spare_c01_nand2_0 B ) + USE SIGNAL ;
    - eco_out ( spare_c01_nand2_0 Y ) ( u_fix_load A ) + USE SIGNAL ;
    - spare_c01_tie ( spare_c01_tielo_0 L ) ( spare_c01_nor2_0 A ) ( spare_c01_nor2_0 B ) ( spare_c01_and2_0 A ) ( spare_c01_and2_0 B ) ( spare_c01_or2_0 A ) ( spare_c01_or2_0 B ) ( spare_c01_inv_0 A ) ( spare_c01_buf_0 A ) ( spare_c01_delay_0 A ) ( spare_c01_aoi21_0 A1 ) ( spare_c01_aoi21_0 A2 ) ( spare_c01_aoi21_0 B ) ( spare_c01_oai21_0 A1 ) ( spare_c01_oai21_0 A2 ) ( spare_c01_oai21_0 B ) ( spare_c01_xor2_0 A ) ( spare_c01_xor2_0 B ) ( spare_c01_xnor2_0 A ) ( spare_c01_xnor2_0 B ) ( spare_c01_mux_0 A1 ) ( spare_c01_mux_0 A2 ) ( spare_c01_mux_0 B1 ) ( spare_c01_mux_0 B2 ) ( spare_c01_dff_0 CLK ) ( spare_c01_dff_0 D ) + USE SIGNAL ;
    - spare_c02_tie ( spare_c02_tielo_0 L ) ( spare_c02_nand2_0 A ) ( spare_c02_nand2_0 B ) ( spare_c02_nor2_0 A ) ( spare_c02_nor2_0 B ) ( spare_c02_and2_0 A ) ( spare_c02_and2_0 B ) ( spare_c02_or2_0 A ) ( spare_c02_or2_0 B ) ( spare_c02_inv_0 A ) ( spare_c02_buf_0 A ) ( spare_c02_delay_0 A ) ( spare_c02_aoi21_0 A1 ) ( spare_c02_aoi21_0 A2 ) ( spare_c02_aoi21_0 B ) ( spare_c02_oai21_0 A1 ) ( spare_c02_oai21_0 A2 ) ( spare_c02_oai21_0 B ) ( spare_c02_xor2_0 A ) ( spare_c02_xor2_0 B ) ( spare_c02_xnor2_0 A ) ( spare_c02_xnor2_0 B ) ( spare_c02_mux_0 A1 ) ( spare_c02_mux_0 A2 ) ( spare_c02_mux_0 B1 ) ( spare_c02_mux_0 B2 ) ( spare_c02_dff_0 CLK ) ( spare_c02_dff_0 D ) + USE SIGNAL ;
    - spare_c03_tie ( spare_c03_tielo_0 L ) ( spare_c03_nand2_0 A ) ( spare_c03_nand2_0 B ) ( spare_c03_nor2_0 A ) ( spare_c03_nor2_0 B ) ( spare_c03_and2_0 A ) ( spare_c03_and2_0 B ) ( spare_c03_or2_0 A ) ( spare_c03_or2_0 B ) ( spare_c03_inv_0 A ) ( spare_c03_buf_0 A ) ( spare_c03_delay_0 A ) ( spare_c03_aoi21_0 A1 ) ( spare_c03_aoi21_0 A2 ) ( spare_c03_aoi21_0 B ) ( spare_c03_oai21_0 A1 ) ( spare_c03_oai21_0 A2 ) ( spare_c03_oai21_0 B ) ( spare_c03_xor2_0 A ) ( spare_c03_xor2_0 B ) ( spare_c03_xnor2_0 A ) ( spare_c03_xnor2_0 B ) ( spare_c03_mux_0 A1 ) ( spare_c03_mux_0 A2 ) ( spare_c03_mux_0 B1 ) ( spare_c03_mux_0 B2 ) ( spare_c03_dff_0 CLK ) ( spare_c03_dff_0 D ) + USE SIGNAL ;
    - spare_c04_tie ( spare_c04_tielo_0 L ) ( spare_c04_nand2_0 A ) ( spare_c04_nand2_0 B ) ( spare_c04_nor2_0 A ) ( spare_c04_nor2_0 B ) ( spare_c04_and2_0 A ) ( spare_c04_and2_0 B ) ( spare_c04_or2_0 A ) ( spare_c04_or2_0 B ) ( spare_c04_inv_0 A ) ( spare_c04_buf_0 A ) ( spare_c04_delay_0 A ) ( spare_c04_aoi21_0 A1 ) ( spare_c04_aoi21_0 A2 ) ( spare_c04_aoi21_0 B ) ( spare_c04_oai21_0 A1 ) ( spare_c04_oai21_0 A2 ) ( spare_c04_oai21_0 B ) ( spare_c04_xor2_0 A ) ( spare_c04_xor2_0 B ) ( spare_c04_xnor2_0 A ) ( spare_c04_xnor2_0 B ) ( spare_c04_mux_0 A1 ) ( spare_c04_mux_0 A2 ) ( spare_c04_mux_0 B1 ) ( spare_c04_mux_0 B2 ) ( spare_c04_dff_0 CLK ) ( spare_c04_dff_0 D ) + USE SIGNAL ;
    - spare_c05_tie ( spare_c05_tielo_0 L ) ( spare_c05_nand2_0 A ) ( spare_c05_nand2_0 B ) ( spare_c05_nor2_0 A ) ( spare_c05_nor2_0 B ) ( spare_c05_and2_0 A ) ( spare_c05_and2_0 B ) ( spare_c05_or2_0 A ) ( spare_c05_or2_0 B ) ( spare_c05_inv_0 A ) ( spare_c05_buf_0 A ) ( spare_c05_delay_0 A ) ( spare_c05_aoi21_0 A1 ) ( spare_c05_aoi21_0 A2 ) ( spare_c05_aoi21_0 B ) ( spare_c05_oai21_0 A1 ) ( spare_c05_oai21_0 A2 ) ( spare_c05_oai21_0 B ) ( spare_c05_xor2_0 A ) ( spare_c05_xor2_0 B ) ( spare_c05_xnor2_0 A ) ( spare_c05_xnor2_0 B ) ( spare_c05_mux_0 A1 ) ( spare_c05_mux_0 A2 ) ( spare_c05_mux_0 B1 ) ( spare_c05_mux_0 B2 ) ( spare_c05_dff_0 CLK ) ( spare_c05_dff_0 D ) + USE SIGNAL ;
    - spare_c06_tie ( spare_c06_tielo_0 L ) ( spare_c06_nand2_0 A ) ( spare_c06_nand2_0 B ) ( spare_c06_nor2_0 A ) ( spare_c06_nor2_0 B ) ( spare_c06_and2_0 A ) ( spare_c06_and2_0 B ) ( spare_c06_or2_0 A ) ( spare_c06_or2_0 B ) ( spare_c06_inv_0 A ) ( spare_c06_buf_0 A ) ( spare_c06_delay_0 A ) ( spare_c06_aoi21_0 A1 ) ( spare_c06_aoi21_0 A2 ) ( spare_c06_aoi21_0 B ) ( spare_c06_oai21_0 A1 ) ( spare_c06_oai21_0 A2 ) ( spare_c06_oai21_0 B ) ( spare_c06_xor2_0 A ) ( spare_c06_xor2_0 B ) ( spare_c06_xnor2_0 A ) ( spare_c06_xnor2_0 B ) ( spare_c06_mux_0 A1 ) ( spare_c06_mux_0 A2 ) ( spare_c06_mux_0 B1 ) ( spare_c06_mux_0 B2 ) ( spare_c06_dff_0 CLK ) ( spare_c06_dff_0 D ) + USE SIGNAL ;
    - spare_c07_tie ( spare_c07_tielo_0 L ) ( spare_c07_nand2_0 A ) ( spare_c07_nand2_0 B ) ( spare_c07_nor2_0 A ) ( spare_c07_nor2_0 B ) ( spare_c07_and2_0 A ) ( spare_c07_and2_0 B ) ( spare_c07_or2_0 A ) ( spare_c07_or2_0 B ) ( spare_c07_inv_0 A ) ( spare_c07_buf_0 A ) ( spare_c07_delay_0 A ) ( spare_c07_aoi21_0 A1 ) ( spare_c07_aoi21_0 A2 ) ( spare_c07_aoi21_0 B ) ( spare_c07_oai21_0 A1 ) ( spare_c07_oai21_0 A2 ) ( spare_c07_oai21_0 B ) ( spare_c07_xor2_0 A ) ( spare_c07_xor2_0 B ) ( spare_c07_xnor2_0 A ) ( spare_c07_xnor2_0 B ) ( spare_c07_mux_0 A1 ) ( spare_c07_mux_0 A2 ) ( spare_c07_mux_0 B1 ) ( spare_c07_mux_0 B2 ) ( spare_c07_dff_0 CLK ) ( spare_c07_dff_0 D ) + USE SIGNAL ;
    - spare_c08_tie ( spare_c08_tielo_0 L ) ( spare_c08_nand2_0 A ) ( spare_c08_nand2_0 B ) ( spare_c08_nor2_0 A ) ( spare_c08_nor2_0 B ) ( spare_c08_and2_0 A ) ( spare_c08_and2_0 B ) ( spare_c08_or2_0 A ) ( spare_c08_or2_0 B ) ( spare_c08_inv_0 A ) ( spare_c08_buf_0 A ) ( spare_c08_delay_0 A ) ( spare_c08_aoi21_0 A1 ) ( spare_c08_aoi21_0 A2 ) ( spare_c08_aoi21_0 B ) ( spare_c08_oai21_0 A1 ) ( spare_c08_oai21_0 A2 ) ( spare_c08_oai21_0 B ) ( spare_c08_xor2_0 A ) ( spare_c08_xor2_0 B ) ( spare_c08_xnor2_0 A ) ( spare_c08_xnor2_0 B ) ( spare_c08_mux_0 A1 ) ( spare_c08_mux_0 A2 ) ( spare_c08_mux_0 B1 ) ( spare_c08_mux_0 B2 ) ( spare_c08_dff_0 CLK ) ( spare_c08_dff_0 D ) + USE SIGNAL ;
    - spare_c09_tie ( spare_c09_tielo_0 L ) ( spare_c09_nand2_0 A ) ( spare_c09_nand2_0 B ) ( spare_c09_nor2_0 A ) ( spare_c09_nor2_0 B ) ( spare_c09_and2_0 A ) ( spare_c09_and2_0 B ) ( spare_c09_or2_0 A ) ( spare_c09_or2_0 B ) ( spare_c09_inv_0 A ) ( spare_c09_buf_0 A ) ( spare_c09_delay_0 A ) ( spare_c09_aoi21_0 A1 ) ( spare_c09_aoi21_0 A2 ) ( spare_c09_aoi21_0 B ) ( spare_c09_oai21_0 A1 ) ( spare_c09_oai21_0 A2 ) ( spare_c09_oai21_0 B ) ( spare_c09_xor2_0 A ) ( spare_c09_xor2_0 B ) ( spare_c09_xnor2_0 A ) ( spare_c09_xnor2_0 B ) ( spare_c09_mux_0 A1 ) ( spare_c09_mux_0 A2 ) ( spare_c09_mux_0 B1 ) ( spare_c09_mux_0 B2 ) ( spare_c09_dff_0 CLK ) ( spare_c09_dff_0 D ) + USE SIGNAL ;
    - spare_c10_tie ( spare_c10_tielo_0 L ) ( spare_c10_nand2_0 A ) ( spare_c10_nand2_0 B ) ( spare_c10_nor2_0 A ) ( spare_c10_nor2_0 B ) ( spare_c10_and2_0 A ) ( spare_c10_and2_0 B ) ( spare_c10_or2_0 A ) ( spare_c10_or2_0 B ) ( spare_c10_inv_0 A ) ( spare_c10_buf_0 A ) ( spare_c10_delay_0 A ) ( spare_c10_aoi21_0 A1 ) ( spare_c10_aoi21_0 A2 ) ( spare_c10_aoi21_0 B ) ( spare_c10_oai21_0 A1 ) ( spare_c10_oai21_0 A2 ) ( spare_c10_oai21_0 B ) ( spare_c10_xor2_0 A ) ( spare_c10_xor2_0 B ) ( spare_c10_xnor2_0 A ) ( spare_c10_xnor2_0 B ) ( spare_c10_mux_0 A1 ) ( spare_c10_mux_0 A2 ) ( spare_c10_mux_0 B1 ) ( spare_c10_mux_0 B2 ) ( spare_c10_dff_0 CLK ) ( spare_c10_dff_0 D ) + USE SIGNAL ;
    - spare_c11_tie ( spare_c11_tielo_0 L ) ( spare_c11_nand2_0 A ) ( spare_c11_nand2_0 B ) ( spare_c11_nor2_0 A ) ( spare_c11_nor2_0 B ) ( spare_c11_and2_0 A ) ( spare_c11_and2_0 B ) ( spare_c11_or2_0 A ) ( spare_c11_or2_0 B ) ( spare_c11_inv_0 A ) ( spare_c11_buf_0 A ) ( spare_c11_delay_0 A ) ( spare_c11_aoi21_0 A1 ) ( spare_c11_aoi21_0 A2 ) ( spare_c11_aoi21_0 B ) ( spare_c11_oai21_0 A1 ) ( spare_c11_oai21_0 A2 ) ( spare_c11_oai21_0 B ) ( spare_c11_xor2_0 A ) ( spare_c11_xor2_0 B ) ( spare_c11_xnor2_0 A ) ( spare_c11_xnor2_0 B ) ( spare_c11_mux_0 A1 ) ( spare_c11_mux_0 A2 ) ( spare_c11_mux_0 B1 ) ( spare_c11_mux_0 B2 ) ( spare_c11_dff_0 CLK ) ( spare_c11_dff_0 D ) + USE SIGNAL ;
    - spare_c12_tie ( spare_c12_tielo_0 L ) ( spare_c12_nand2_0 A ) ( spare_c12_nand2_0 B ) ( spare_c12_nor2_0 A ) ( spare_c12_nor2_0 B ) ( spare_c12_and2_0 A ) ( spare_c12_and2_0 B ) ( spare_c12_or2_0 A ) ( spare_c12_or2_0 B ) ( spare_c12_inv_0 A ) ( spare_c12_buf_0 A ) ( spare_c12_delay_0 A ) ( spare_c12_aoi21_0 A1 ) ( spare_c12_aoi21_0 A2 ) ( spare_c12_aoi21_0 B ) ( spare_c12_oai21_0 A1 ) ( spare_c12_oai21_0 A2 ) ( spare_c12_oai21_0 B ) ( spare_c12_xor2_0 A ) ( spare_c12_xor2_0 B ) ( spare_c12_xnor2_0 A ) ( spare_c12_xnor2_0 B ) ( spare_c12_mux_0 A1 ) ( spare_c12_mux_0 A2 ) ( spare_c12_mux_0 B1 ) ( spare_c12_mux_0 B2 ) ( spare_c12_dff_0 CLK ) ( spare_c12_dff_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
