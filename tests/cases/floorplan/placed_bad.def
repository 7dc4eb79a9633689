# -----------------------------------------------------------------------------
# placed_bad.def : rotated north SRAM, clock pin on the south edge
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN botda_fiber ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1450080 1171800 ) ;
ROW ROW_0 CoreSite 686400 0 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 686400 3780 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 686400 7560 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 686400 11340 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 686400 15120 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 686400 18900 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 686400 22680 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 686400 26460 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 686400 30240 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 686400 34020 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 686400 37800 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 686400 41580 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 686400 45360 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 686400 49140 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 686400 52920 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 686400 56700 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 686400 60480 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 686400 64260 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 686400 68040 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 686400 71820 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 686400 75600 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 686400 79380 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 686400 83160 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 686400 86940 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 686400 90720 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 686400 94500 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 686400 98280 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 686400 102060 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 686400 105840 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 686400 109620 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 686400 113400 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 686400 117180 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 686400 120960 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 686400 124740 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 686400 128520 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 686400 132300 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 686400 136080 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 686400 139860 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 686400 143640 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 686400 147420 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 686400 151200 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 686400 154980 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 686400 158760 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 686400 162540 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 686400 166320 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 686400 170100 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 686400 173880 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 686400 177660 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 686400 181440 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 686400 185220 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 686400 189000 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 686400 192780 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 686400 196560 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 686400 200340 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 686400 204120 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 686400 207900 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 686400 211680 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 686400 215460 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 686400 219240 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 686400 223020 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 686400 226800 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 686400 230580 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 686400 234360 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 686400 238140 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 686400 241920 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 686400 245700 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 686400 249480 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 686400 253260 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 686400 257040 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 686400 260820 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 686400 264600 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 686400 268380 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 686400 272160 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 686400 275940 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 686400 279720 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 686400 283500 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 686400 287280 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 686400 291060 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 686400 294840 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 686400 298620 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 686400 302400 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 686400 306180 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 686400 309960 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 686400 313740 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 686400 317520 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 686400 321300 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 686400 325080 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 686400 328860 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 686400 332640 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 686400 336420 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 686400 340200 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 686400 343980 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 686400 347760 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 686400 351540 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 686400 355320 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 686400 359100 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 686400 362880 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 686400 366660 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 686400 370440 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 686400 374220 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 686400 378000 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 686400 381780 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 0 385560 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 0 389340 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 0 393120 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 0 396900 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 0 400680 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 0 404460 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 0 408240 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 0 412020 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 0 415800 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 0 419580 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 0 423360 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 0 427140 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 0 430920 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 0 434700 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 0 438480 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 0 442260 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 0 446040 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 0 449820 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 0 453600 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 0 457380 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 0 461160 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 0 464940 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 0 468720 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 0 472500 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 0 476280 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 0 480060 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 0 483840 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 0 487620 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 0 491400 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 0 495180 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 0 498960 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 0 502740 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 0 506520 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 0 510300 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 0 514080 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 0 517860 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 0 521640 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 0 525420 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 0 529200 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 0 532980 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 0 536760 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 0 540540 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 0 544320 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 0 548100 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 0 551880 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 0 555660 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 0 559440 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 0 563220 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 0 567000 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 0 570780 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 0 574560 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 0 578340 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 0 582120 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 0 585900 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 0 589680 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 0 593460 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 0 597240 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 0 601020 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 0 604800 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 0 608580 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 0 612360 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 0 616140 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 0 619920 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 0 623700 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 0 627480 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 0 631260 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 0 635040 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 0 638820 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 0 642600 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 0 646380 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 0 650160 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 0 653940 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 0 657720 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 0 661500 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 0 665280 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 0 669060 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 0 672840 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 0 676620 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 0 680400 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 0 684180 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 0 687960 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 0 691740 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 0 695520 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 0 699300 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 0 703080 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 0 706860 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 0 710640 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 0 714420 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 0 718200 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 0 721980 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 0 725760 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 0 729540 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 0 733320 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 0 737100 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 0 740880 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 0 744660 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 0 748440 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 0 752220 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 0 756000 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 0 759780 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 0 763560 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 0 767340 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 0 771120 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 0 774900 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 0 778680 N DO 3021 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 0 782460 FS DO 3021 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 686400 786240 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 686400 790020 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 686400 793800 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 686400 797580 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 686400 801360 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 686400 805140 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 686400 808920 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 686400 812700 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 686400 816480 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 686400 820260 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 686400 824040 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 686400 827820 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 686400 831600 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 686400 835380 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 686400 839160 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 686400 842940 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 686400 846720 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 686400 850500 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 686400 854280 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 686400 858060 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 686400 861840 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 686400 865620 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 686400 869400 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 686400 873180 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 686400 876960 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 686400 880740 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 686400 884520 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 686400 888300 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 686400 892080 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 686400 895860 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 686400 899640 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 686400 903420 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 686400 907200 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 686400 910980 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 686400 914760 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 686400 918540 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 686400 922320 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 686400 926100 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 686400 929880 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 686400 933660 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 686400 937440 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 686400 941220 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 686400 945000 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 686400 948780 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 686400 952560 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 686400 956340 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 686400 960120 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 686400 963900 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 686400 967680 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 686400 971460 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 686400 975240 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 686400 979020 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 686400 982800 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 686400 986580 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 686400 990360 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 686400 994140 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 686400 997920 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 686400 1001700 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 686400 1005480 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 686400 1009260 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_268 CoreSite 686400 1013040 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_269 CoreSite 686400 1016820 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_270 CoreSite 686400 1020600 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_271 CoreSite 686400 1024380 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_272 CoreSite 686400 1028160 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_273 CoreSite 686400 1031940 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 686400 1035720 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_275 CoreSite 686400 1039500 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_276 CoreSite 686400 1043280 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_277 CoreSite 686400 1047060 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_278 CoreSite 686400 1050840 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_279 CoreSite 686400 1054620 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_280 CoreSite 686400 1058400 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_281 CoreSite 686400 1062180 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_282 CoreSite 686400 1065960 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_283 CoreSite 686400 1069740 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_284 CoreSite 686400 1073520 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_285 CoreSite 686400 1077300 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_286 CoreSite 686400 1081080 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_287 CoreSite 686400 1084860 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_288 CoreSite 686400 1088640 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_289 CoreSite 686400 1092420 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_290 CoreSite 686400 1096200 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_291 CoreSite 686400 1099980 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_292 CoreSite 686400 1103760 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_293 CoreSite 686400 1107540 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_294 CoreSite 686400 1111320 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_295 CoreSite 686400 1115100 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_296 CoreSite 686400 1118880 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_297 CoreSite 686400 1122660 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_298 CoreSite 686400 1126440 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_299 CoreSite 686400 1130220 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_300 CoreSite 686400 1134000 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_301 CoreSite 686400 1137780 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_302 CoreSite 686400 1141560 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_303 CoreSite 686400 1145340 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_304 CoreSite 686400 1149120 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_305 CoreSite 686400 1152900 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_306 CoreSite 686400 1156680 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_307 CoreSite 686400 1160460 FS DO 162 BY 1 STEP 480 0 ;
ROW ROW_308 CoreSite 686400 1164240 N DO 162 BY 1 STEP 480 0 ;
ROW ROW_309 CoreSite 686400 1168020 FS DO 162 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_sum_ram0 RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 0 786430 ) N ;
    - u_sum_ram1 RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 764590 786430 ) S ;
    - u_sum_ram2 RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 0 0 ) FS ;
    - u_sum_ram3 RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 764590 0 ) FS ;
    - u_accum.sum_q_0_0_reg sg13g2_sdfrbpq_1 + PLACED ( 200000 464940 ) N ;
    - u_accum.sum_q_0_1_reg sg13g2_sdfrbpq_1 + PLACED ( 240000 464940 ) N ;
    - u_accum.sum_q_1_0_reg sg13g2_sdfrbpq_1 + PLACED ( 500000 464940 ) N ;
    - u_accum.sum_q_1_1_reg sg13g2_sdfrbpq_1 + PLACED ( 540000 464940 ) N ;
    - u_accum.sum_q_2_0_reg sg13g2_sdfrbpq_1 + PLACED ( 800000 464940 ) N ;
    - u_accum.sum_q_2_1_reg sg13g2_sdfrbpq_1 + PLACED ( 840000 464940 ) N ;
    - u_accum.sum_q_3_0_reg sg13g2_sdfrbpq_1 + PLACED ( 1100000 464940 ) N ;
    - u_accum.sum_q_3_1_reg sg13g2_sdfrbpq_1 + PLACED ( 1140000 464940 ) N ;
    - scan_buffer_1 sg13g2_buf_1 + PLACED ( 260000 502740 ) N ;
    - u_logic.and_1 sg13g2_and2_1 + PLACED ( 400000 540540 ) N ;
END COMPONENTS
PINS 20 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 725000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 730000 1171800 ) N ;
    - adc_sample[0] + NET adc_sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 700000 0 ) N ;
    - adc_sample[1] + NET adc_sample[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 702000 0 ) N ;
    - adc_trigger + NET adc_trigger + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 710000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 712000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 714000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 720000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 740000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 722000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 742000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 724000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 744000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 726000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -130 ) ( 130 130 )
        + PLACED ( 746000 0 ) N ;
    - ichn_up_valid + NET ichn_up_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -130 ) ( 130 130 )
        + PLACED ( 0 500220 ) N ;
    - ochn_up_valid + NET ochn_up_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -130 ) ( 130 130 )
        + PLACED ( 1450080 500220 ) N ;
    - ichn_dn_valid + NET ichn_dn_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -130 ) ( 130 130 )
        + PLACED ( 0 520380 ) N ;
    - ochn_dn_valid + NET ochn_dn_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -130 -130 ) ( 130 130 )
        + PLACED ( 1450080 520380 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -900 -900 ) ( 900 900 )
        + FIXED ( 725000 600000 ) N ;
END PINS
NETS 15 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_accum.sum_q_0_0_reg SCD ) + USE SIGNAL ;
    - sum_q_0_0 ( u_accum.sum_q_0_0_reg Q ) ( scan_buffer_1 A ) ( u_logic.and_1 A ) + USE SIGNAL ;
    - scan_link_0 ( scan_buffer_1 X ) ( u_accum.sum_q_0_1_reg SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_accum.sum_q_0_1_reg Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_accum.sum_q_1_0_reg SCD ) + USE SIGNAL ;
    - sum_q_1_0 ( u_accum.sum_q_1_0_reg Q ) ( u_accum.sum_q_1_1_reg SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_accum.sum_q_1_1_reg Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_accum.sum_q_2_0_reg SCD ) + USE SIGNAL ;
    - sum_q_2_0 ( u_accum.sum_q_2_0_reg Q ) ( u_accum.sum_q_2_1_reg SCD ) + USE SIGNAL ;
    - scan_out[2] ( u_accum.sum_q_2_1_reg Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_accum.sum_q_3_0_reg SCD ) + USE SIGNAL ;
    - sum_q_3_0 ( u_accum.sum_q_3_0_reg Q ) ( u_accum.sum_q_3_1_reg SCD ) + USE SIGNAL ;
    - scan_out[3] ( u_accum.sum_q_3_1_reg Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_accum.sum_q_0_0_reg CLK ) ( u_accum.sum_q_0_1_reg CLK ) ( u_accum.sum_q_1_0_reg CLK ) ( u_accum.sum_q_1_1_reg CLK ) ( u_accum.sum_q_2_0_reg CLK ) ( u_accum.sum_q_2_1_reg CLK ) ( u_accum.sum_q_3_0_reg CLK ) ( u_accum.sum_q_3_1_reg CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_accum.sum_q_0_0_reg SCE ) ( u_accum.sum_q_0_1_reg SCE ) ( u_accum.sum_q_1_0_reg SCE ) ( u_accum.sum_q_1_1_reg SCE ) ( u_accum.sum_q_2_0_reg SCE ) ( u_accum.sum_q_2_1_reg SCE ) ( u_accum.sum_q_3_0_reg SCE ) ( u_accum.sum_q_3_1_reg SCE ) + USE SIGNAL ;
END NETS
END DESIGN
