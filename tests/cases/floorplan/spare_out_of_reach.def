VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN track_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1311840 1047060 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 45360 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 49140 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 52920 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 56700 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 60480 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 64260 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 68040 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 71820 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 75600 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 79380 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4800 83160 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 4800 86940 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 4800 90720 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 4800 94500 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 4800 98280 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4800 102060 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4800 105840 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4800 109620 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 4800 113400 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 4800 117180 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 4800 120960 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 4800 124740 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 4800 128520 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 4800 132300 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 4800 136080 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 4800 139860 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 4800 143640 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 4800 147420 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 4800 151200 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 4800 154980 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 4800 158760 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 4800 162540 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 4800 166320 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 4800 170100 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 4800 173880 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 4800 177660 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 4800 181440 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 4800 185220 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 4800 189000 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 4800 192780 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 4800 196560 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 4800 200340 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 4800 204120 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 4800 207900 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 4800 211680 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 4800 215460 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 4800 219240 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 4800 223020 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 4800 226800 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 4800 230580 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 4800 234360 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 4800 238140 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 4800 241920 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 4800 245700 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 4800 249480 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 4800 253260 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 4800 257040 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 4800 260820 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 4800 264600 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 4800 268380 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 4800 272160 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 4800 275940 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 4800 279720 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 4800 283500 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 4800 287280 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 4800 291060 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 4800 294840 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 4800 298620 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 4800 302400 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 4800 306180 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 4800 309960 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 4800 313740 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 4800 317520 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 4800 321300 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 4800 325080 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 4800 328860 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 4800 332640 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 4800 336420 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 4800 340200 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 4800 343980 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 4800 347760 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 4800 351540 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 4800 355320 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 4800 359100 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 4800 362880 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 4800 366660 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 4800 370440 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 4800 374220 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 4800 378000 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 4800 381780 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 4800 385560 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 4800 389340 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 4800 393120 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 4800 396900 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 4800 400680 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 4800 404460 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 4800 408240 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 4800 412020 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 4800 415800 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 4800 419580 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 4800 423360 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 4800 427140 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 4800 430920 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 4800 434700 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 4800 438480 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 4800 442260 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 4800 446040 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 4800 449820 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 4800 453600 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 4800 457380 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 4800 461160 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 4800 464940 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 4800 468720 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 4800 472500 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 4800 476280 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 4800 480060 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 4800 483840 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 4800 487620 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 4800 491400 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 4800 495180 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 4800 498960 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 4800 502740 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 4800 506520 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 4800 510300 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 4800 514080 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 4800 517860 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 4800 521640 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 4800 525420 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 4800 529200 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 4800 532980 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 4800 536760 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 4800 540540 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 4800 544320 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 4800 548100 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 4800 551880 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 4800 555660 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 4800 559440 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 4800 563220 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 4800 567000 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 4800 570780 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 4800 574560 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 4800 578340 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 4800 582120 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 4800 585900 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 4800 589680 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 4800 593460 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 4800 597240 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 4800 601020 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 4800 604800 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 4800 608580 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 4800 612360 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 4800 616140 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 4800 619920 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 4800 623700 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 4800 627480 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 4800 631260 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 4800 635040 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 4800 638820 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 4800 642600 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 4800 646380 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 4800 650160 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 4800 653940 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 4800 657720 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 4800 661500 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 4800 665280 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 4800 669060 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 4800 672840 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 4800 676620 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 4800 680400 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 4800 684180 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 4800 687960 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 4800 691740 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 4800 695520 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 4800 699300 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 4800 703080 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 4800 706860 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 4800 710640 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 4800 714420 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 4800 718200 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 4800 721980 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 4800 725760 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 4800 729540 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 4800 733320 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 4800 737100 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 4800 740880 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 4800 744660 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 4800 748440 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 4800 752220 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 4800 756000 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 4800 759780 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 4800 763560 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 4800 767340 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 4800 771120 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 4800 774900 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 4800 778680 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 4800 782460 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 4800 786240 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 4800 790020 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 4800 793800 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 4800 797580 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 4800 801360 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 4800 805140 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 4800 808920 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 4800 812700 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 4800 816480 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 4800 820260 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 4800 824040 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 4800 827820 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 4800 831600 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 4800 835380 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 4800 839160 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 4800 842940 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 4800 846720 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 4800 850500 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 4800 854280 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 4800 858060 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 4800 861840 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 4800 865620 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 4800 869400 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 4800 873180 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 4800 876960 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 4800 880740 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 4800 884520 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 4800 888300 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 4800 892080 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 4800 895860 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 4800 899640 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 4800 903420 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 4800 907200 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 4800 910980 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 4800 914760 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 4800 918540 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 4800 922320 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 4800 926100 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 4800 929880 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 4800 933660 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 4800 937440 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 4800 941220 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 4800 945000 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 4800 948780 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 4800 952560 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 4800 956340 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 4800 960120 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 4800 963900 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 4800 967680 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 4800 971460 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 4800 975240 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 4800 979020 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 4800 982800 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 4800 986580 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 4800 990360 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 4800 994140 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 4800 997920 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 4800 1001700 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 4800 1005480 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 4800 1009260 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 4800 1013040 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_268 CoreSite 4800 1016820 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_269 CoreSite 4800 1020600 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_270 CoreSite 4800 1024380 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_271 CoreSite 4800 1028160 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_272 CoreSite 4800 1031940 N DO 2713 BY 1 STEP 480 0 ;
ROW ROW_273 CoreSite 4800 1035720 FS DO 2713 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 4800 1039500 N DO 2713 BY 1 STEP 480 0 ;
COMPONENTS 138 ;
    - u_bank0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 823510 ) N ;
    - u_bank1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 529740 ) FS ;
    - u_bank2 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 297550 ) N ;
    - u_bank3 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 3780 ) FS ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 805490 523530 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 835490 523530 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 865490 523530 ) N ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 895490 523530 ) N ;
    - flop4 sg13g2_sdfrbpq_1 + PLACED ( 925490 523530 ) N ;
    - flop5 sg13g2_sdfrbpq_1 + PLACED ( 955490 523530 ) N ;
    - flop6 sg13g2_sdfrbpq_1 + PLACED ( 985490 523530 ) N ;
    - flop7 sg13g2_sdfrbpq_1 + PLACED ( 1015490 523530 ) N ;
    - gate0 sg13g2_nand2_1 + PLACED ( 900000 527310 ) N ;
    - te_spare_g00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 350000 786000 ) N ;
    - te_spare_g00_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 355000 786000 ) N ;
    - te_spare_g00_inv_1_0 sg13g2_inv_1 + PLACED ( 360000 786000 ) N ;
    - te_spare_g00_inv_1_1 sg13g2_inv_1 + PLACED ( 365000 786000 ) N ;
    - te_spare_g00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 370000 786000 ) N ;
    - te_spare_g00_nand2_1_1 sg13g2_nand2_1 + PLACED ( 375000 786000 ) N ;
    - te_spare_g00_nor2_1_0 sg13g2_nor2_1 + PLACED ( 380000 786000 ) N ;
    - te_spare_g00_nor2_1_1 sg13g2_nor2_1 + PLACED ( 385000 786000 ) N ;
    - te_spare_g00_nor3_1_0 sg13g2_nor3_1 + PLACED ( 390000 786000 ) N ;
    - te_spare_g00_nor3_1_1 sg13g2_nor3_1 + PLACED ( 350000 789780 ) N ;
    - te_spare_g00_a21o_1_0 sg13g2_a21o_1 + PLACED ( 355000 789780 ) N ;
    - te_spare_g00_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 360000 789780 ) N ;
    - te_spare_g00_or2_1_0 sg13g2_or2_1 + PLACED ( 365000 789780 ) N ;
    - te_spare_g00_and2_1_0 sg13g2_and2_1 + PLACED ( 370000 789780 ) N ;
    - te_spare_g00_mux2_1_0 sg13g2_mux2_1 + PLACED ( 375000 789780 ) N ;
    - te_spare_g00_mux2_1_1 sg13g2_mux2_1 + PLACED ( 380000 789780 ) N ;
    - te_spare_g00_buf_2_0 sg13g2_buf_2 + PLACED ( 385000 789780 ) N ;
    - te_spare_g00_buf_4_0 sg13g2_buf_4 + PLACED ( 390000 789780 ) N ;
    - te_spare_g00_tie_0 sg13g2_tielo + PLACED ( 350000 793560 ) N ;
    - te_spare_g00_tie_1 sg13g2_tielo + PLACED ( 355000 793560 ) N ;
    - te_spare_g00_tie_2 sg13g2_tielo + PLACED ( 360000 793560 ) N ;
    - te_spare_g00_tie_3 sg13g2_tielo + PLACED ( 365000 793560 ) N ;
    - te_spare_g00_tie_4 sg13g2_tielo + PLACED ( 370000 793560 ) N ;
    - te_spare_g00_tie_5 sg13g2_tielo + PLACED ( 375000 793560 ) N ;
    - te_spare_g00_high_0 sg13g2_tiehi + PLACED ( 380000 793560 ) N ;
    - te_spare_g01_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 350000 260000 ) N ;
    - te_spare_g01_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 355000 260000 ) N ;
    - te_spare_g01_inv_1_0 sg13g2_inv_1 + PLACED ( 360000 260000 ) N ;
    - te_spare_g01_inv_1_1 sg13g2_inv_1 + PLACED ( 365000 260000 ) N ;
    - te_spare_g01_nand2_1_0 sg13g2_nand2_1 + PLACED ( 370000 260000 ) N ;
    - te_spare_g01_nand2_1_1 sg13g2_nand2_1 + PLACED ( 375000 260000 ) N ;
    - te_spare_g01_nor2_1_0 sg13g2_nor2_1 + PLACED ( 380000 260000 ) N ;
    - te_spare_g01_nor2_1_1 sg13g2_nor2_1 + PLACED ( 385000 260000 ) N ;
    - te_spare_g01_nor3_1_0 sg13g2_nor3_1 + PLACED ( 390000 260000 ) N ;
    - te_spare_g01_nor3_1_1 sg13g2_nor3_1 + PLACED ( 350000 263780 ) N ;
    - te_spare_g01_a21o_1_0 sg13g2_a21o_1 + PLACED ( 355000 263780 ) N ;
    - te_spare_g01_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 360000 263780 ) N ;
    - te_spare_g01_or2_1_0 sg13g2_or2_1 + PLACED ( 365000 263780 ) N ;
    - te_spare_g01_and2_1_0 sg13g2_and2_1 + PLACED ( 370000 263780 ) N ;
    - te_spare_g01_mux2_1_0 sg13g2_mux2_1 + PLACED ( 375000 263780 ) N ;
    - te_spare_g01_mux2_1_1 sg13g2_mux2_1 + PLACED ( 380000 263780 ) N ;
    - te_spare_g01_buf_2_0 sg13g2_buf_2 + PLACED ( 385000 263780 ) N ;
    - te_spare_g01_buf_4_0 sg13g2_buf_4 + PLACED ( 390000 263780 ) N ;
    - te_spare_g01_tie_0 sg13g2_tielo + PLACED ( 350000 267560 ) N ;
    - te_spare_g01_tie_1 sg13g2_tielo + PLACED ( 355000 267560 ) N ;
    - te_spare_g01_tie_2 sg13g2_tielo + PLACED ( 360000 267560 ) N ;
    - te_spare_g01_tie_3 sg13g2_tielo + PLACED ( 365000 267560 ) N ;
    - te_spare_g01_tie_4 sg13g2_tielo + PLACED ( 370000 267560 ) N ;
    - te_spare_g01_tie_5 sg13g2_tielo + PLACED ( 375000 267560 ) N ;
    - te_spare_g01_high_0 sg13g2_tiehi + PLACED ( 380000 267560 ) N ;
    - te_spare_g02_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 850000 260000 ) N ;
    - te_spare_g02_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 855000 260000 ) N ;
    - te_spare_g02_inv_1_0 sg13g2_inv_1 + PLACED ( 860000 260000 ) N ;
    - te_spare_g02_inv_1_1 sg13g2_inv_1 + PLACED ( 865000 260000 ) N ;
    - te_spare_g02_nand2_1_0 sg13g2_nand2_1 + PLACED ( 870000 260000 ) N ;
    - te_spare_g02_nand2_1_1 sg13g2_nand2_1 + PLACED ( 875000 260000 ) N ;
    - te_spare_g02_nor2_1_0 sg13g2_nor2_1 + PLACED ( 880000 260000 ) N ;
    - te_spare_g02_nor2_1_1 sg13g2_nor2_1 + PLACED ( 885000 260000 ) N ;
    - te_spare_g02_nor3_1_0 sg13g2_nor3_1 + PLACED ( 890000 260000 ) N ;
    - te_spare_g02_nor3_1_1 sg13g2_nor3_1 + PLACED ( 850000 263780 ) N ;
    - te_spare_g02_a21o_1_0 sg13g2_a21o_1 + PLACED ( 855000 263780 ) N ;
    - te_spare_g02_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 860000 263780 ) N ;
    - te_spare_g02_or2_1_0 sg13g2_or2_1 + PLACED ( 865000 263780 ) N ;
    - te_spare_g02_and2_1_0 sg13g2_and2_1 + PLACED ( 870000 263780 ) N ;
    - te_spare_g02_mux2_1_0 sg13g2_mux2_1 + PLACED ( 875000 263780 ) N ;
    - te_spare_g02_mux2_1_1 sg13g2_mux2_1 + PLACED ( 880000 263780 ) N ;
    - te_spare_g02_buf_2_0 sg13g2_buf_2 + PLACED ( 885000 263780 ) N ;
    - te_spare_g02_buf_4_0 sg13g2_buf_4 + PLACED ( 890000 263780 ) N ;
    - te_spare_g02_tie_0 sg13g2_tielo + PLACED ( 850000 267560 ) N ;
    - te_spare_g02_tie_1 sg13g2_tielo + PLACED ( 855000 267560 ) N ;
    - te_spare_g02_tie_2 sg13g2_tielo + PLACED ( 860000 267560 ) N ;
    - te_spare_g02_tie_3 sg13g2_tielo + PLACED ( 865000 267560 ) N ;
    - te_spare_g02_tie_4 sg13g2_tielo + PLACED ( 870000 267560 ) N ;
    - te_spare_g02_tie_5 sg13g2_tielo + PLACED ( 875000 267560 ) N ;
    - te_spare_g02_high_0 sg13g2_tiehi + PLACED ( 880000 267560 ) N ;
    - te_spare_g04_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 850000 780000 ) N ;
    - te_spare_g04_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 855000 780000 ) N ;
    - te_spare_g04_inv_1_0 sg13g2_inv_1 + PLACED ( 860000 780000 ) N ;
    - te_spare_g04_inv_1_1 sg13g2_inv_1 + PLACED ( 865000 780000 ) N ;
    - te_spare_g04_nand2_1_0 sg13g2_nand2_1 + PLACED ( 870000 780000 ) N ;
    - te_spare_g04_nand2_1_1 sg13g2_nand2_1 + PLACED ( 875000 780000 ) N ;
    - te_spare_g04_nor2_1_0 sg13g2_nor2_1 + PLACED ( 880000 780000 ) N ;
    - te_spare_g04_nor2_1_1 sg13g2_nor2_1 + PLACED ( 885000 780000 ) N ;
    - te_spare_g04_nor3_1_0 sg13g2_nor3_1 + PLACED ( 890000 780000 ) N ;
    - te_spare_g04_nor3_1_1 sg13g2_nor3_1 + PLACED ( 850000 783780 ) N ;
    - te_spare_g04_a21o_1_0 sg13g2_a21o_1 + PLACED ( 855000 783780 ) N ;
    - te_spare_g04_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 860000 783780 ) N ;
    - te_spare_g04_or2_1_0 sg13g2_or2_1 + PLACED ( 865000 783780 ) N ;
    - te_spare_g04_and2_1_0 sg13g2_and2_1 + PLACED ( 870000 783780 ) N ;
    - te_spare_g04_mux2_1_0 sg13g2_mux2_1 + PLACED ( 875000 783780 ) N ;
    - te_spare_g04_mux2_1_1 sg13g2_mux2_1 + PLACED ( 880000 783780 ) N ;
    - te_spare_g04_buf_2_0 sg13g2_buf_2 + PLACED ( 885000 783780 ) N ;
    - te_spare_g04_buf_4_0 sg13g2_buf_4 + PLACED ( 890000 783780 ) N ;
    - te_spare_g04_tie_0 sg13g2_tielo + PLACED ( 850000 787560 ) N ;
    - te_spare_g04_tie_1 sg13g2_tielo + PLACED ( 855000 787560 ) N ;
    - te_spare_g04_tie_2 sg13g2_tielo + PLACED ( 860000 787560 ) N ;
    - te_spare_g04_tie_3 sg13g2_tielo + PLACED ( 865000 787560 ) N ;
    - te_spare_g04_tie_4 sg13g2_tielo + PLACED ( 870000 787560 ) N ;
    - te_spare_g04_tie_5 sg13g2_tielo + PLACED ( 875000 787560 ) N ;
    - te_spare_g04_high_0 sg13g2_tiehi + PLACED ( 880000 787560 ) N ;
    - te_spare_g05_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + PLACED ( 1160000 780000 ) N ;
    - te_spare_g05_sdfrbpq_1_1 sg13g2_sdfrbpq_1 + PLACED ( 1165000 780000 ) N ;
    - te_spare_g05_inv_1_0 sg13g2_inv_1 + PLACED ( 1170000 780000 ) N ;
    - te_spare_g05_inv_1_1 sg13g2_inv_1 + PLACED ( 1175000 780000 ) N ;
    - te_spare_g05_nand2_1_0 sg13g2_nand2_1 + PLACED ( 1180000 780000 ) N ;
    - te_spare_g05_nand2_1_1 sg13g2_nand2_1 + PLACED ( 1185000 780000 ) N ;
    - te_spare_g05_nor2_1_0 sg13g2_nor2_1 + PLACED ( 1190000 780000 ) N ;
    - te_spare_g05_nor2_1_1 sg13g2_nor2_1 + PLACED ( 1195000 780000 ) N ;
    - te_spare_g05_nor3_1_0 sg13g2_nor3_1 + PLACED ( 1200000 780000 ) N ;
    - te_spare_g05_nor3_1_1 sg13g2_nor3_1 + PLACED ( 1160000 783780 ) N ;
    - te_spare_g05_a21o_1_0 sg13g2_a21o_1 + PLACED ( 1165000 783780 ) N ;
    - te_spare_g05_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 1170000 783780 ) N ;
    - te_spare_g05_or2_1_0 sg13g2_or2_1 + PLACED ( 1175000 783780 ) N ;
    - te_spare_g05_and2_1_0 sg13g2_and2_1 + PLACED ( 1180000 783780 ) N ;
    - te_spare_g05_mux2_1_0 sg13g2_mux2_1 + PLACED ( 1185000 783780 ) N ;
    - te_spare_g05_mux2_1_1 sg13g2_mux2_1 + PLACED ( 1190000 783780 ) N ;
    - te_spare_g05_buf_2_0 sg13g2_buf_2 + PLACED ( 1195000 783780 ) N ;
    - te_spare_g05_buf_4_0 sg13g2_buf_4 + PLACED ( 1200000 783780 ) N ;
    - te_spare_g05_tie_0 sg13g2_tielo + PLACED ( 1160000 787560 ) N ;
    - te_spare_g05_tie_1 sg13g2_tielo + PLACED ( 1165000 787560 ) N ;
    - te_spare_g05_tie_2 sg13g2_tielo + PLACED ( 1170000 787560 ) N ;
    - te_spare_g05_tie_3 sg13g2_tielo + PLACED ( 1175000 787560 ) N ;
    - te_spare_g05_tie_4 sg13g2_tielo + PLACED ( 1180000 787560 ) N ;
    - te_spare_g05_tie_5 sg13g2_tielo + PLACED ( 1185000 787560 ) N ;
    - te_spare_g05_high_0 sg13g2_tiehi + PLACED ( 1190000 787560 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1311480 523530 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1311480 520170 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1311480 526890 ) N ;
    - scan_out + NET scan_out + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1311480 530250 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal1 ( -1100 -400000 ) ( 1100 400000 ) + FIXED ( 50000 420000 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + COMPONENT u_bank0 RECT ( 4800 813510 ) ( 700290 1043280 ) ;
    - PLACEMENT + COMPONENT u_bank1 RECT ( 4800 519740 ) ( 700290 759510 ) ;
    - PLACEMENT + COMPONENT u_bank2 RECT ( 4800 287550 ) ( 700290 527320 ) ;
    - PLACEMENT + COMPONENT u_bank3 RECT ( 4800 3780 ) ( 700290 233550 ) ;
END BLOCKAGES
NETS 30 ;
    - te_spare_g00_low_0 ( te_spare_g00_tie_0 L_LO ) ( te_spare_g00_sdfrbpq_1_0 D ) ( te_spare_g00_sdfrbpq_1_0 SCD ) ( te_spare_g00_sdfrbpq_1_0 SCE ) ( te_spare_g00_sdfrbpq_1_0 CLK ) ( te_spare_g00_sdfrbpq_1_0 RESET_B ) ( te_spare_g00_sdfrbpq_1_1 D ) ( te_spare_g00_sdfrbpq_1_1 SCD ) ( te_spare_g00_sdfrbpq_1_1 SCE ) + USE SIGNAL ;
    - te_spare_g00_low_1 ( te_spare_g00_tie_1 L_LO ) ( te_spare_g00_sdfrbpq_1_1 CLK ) ( te_spare_g00_sdfrbpq_1_1 RESET_B ) ( te_spare_g00_inv_1_0 A ) ( te_spare_g00_inv_1_1 A ) ( te_spare_g00_nand2_1_0 A ) ( te_spare_g00_nand2_1_0 B ) ( te_spare_g00_nand2_1_1 A ) ( te_spare_g00_nand2_1_1 B ) + USE SIGNAL ;
    - te_spare_g00_low_2 ( te_spare_g00_tie_2 L_LO ) ( te_spare_g00_nor2_1_0 A ) ( te_spare_g00_nor2_1_0 B ) ( te_spare_g00_nor2_1_1 A ) ( te_spare_g00_nor2_1_1 B ) ( te_spare_g00_nor3_1_0 A ) ( te_spare_g00_nor3_1_0 B ) ( te_spare_g00_nor3_1_0 C ) ( te_spare_g00_nor3_1_1 A ) + USE SIGNAL ;
    - te_spare_g00_low_3 ( te_spare_g00_tie_3 L_LO ) ( te_spare_g00_nor3_1_1 B ) ( te_spare_g00_nor3_1_1 C ) ( te_spare_g00_a21o_1_0 A1 ) ( te_spare_g00_a21o_1_0 A2 ) ( te_spare_g00_a21o_1_0 B1 ) ( te_spare_g00_o21ai_1_0 A1 ) ( te_spare_g00_o21ai_1_0 A2 ) ( te_spare_g00_o21ai_1_0 B1 ) + USE SIGNAL ;
    - te_spare_g00_low_4 ( te_spare_g00_tie_4 L_LO ) ( te_spare_g00_or2_1_0 A ) ( te_spare_g00_or2_1_0 B ) ( te_spare_g00_and2_1_0 A ) ( te_spare_g00_and2_1_0 B ) ( te_spare_g00_mux2_1_0 A0 ) ( te_spare_g00_mux2_1_0 A1 ) ( te_spare_g00_mux2_1_0 S ) ( te_spare_g00_mux2_1_1 A0 ) + USE SIGNAL ;
    - te_spare_g00_low_5 ( te_spare_g00_tie_5 L_LO ) ( te_spare_g00_mux2_1_1 A1 ) ( te_spare_g00_mux2_1_1 S ) ( te_spare_g00_buf_2_0 A ) ( te_spare_g00_buf_4_0 A ) + USE SIGNAL ;
    - te_spare_g01_low_0 ( te_spare_g01_tie_0 L_LO ) ( te_spare_g01_sdfrbpq_1_0 D ) ( te_spare_g01_sdfrbpq_1_0 SCD ) ( te_spare_g01_sdfrbpq_1_0 SCE ) ( te_spare_g01_sdfrbpq_1_0 CLK ) ( te_spare_g01_sdfrbpq_1_0 RESET_B ) ( te_spare_g01_sdfrbpq_1_1 D ) ( te_spare_g01_sdfrbpq_1_1 SCD ) ( te_spare_g01_sdfrbpq_1_1 SCE ) + USE SIGNAL ;
    - te_spare_g01_low_1 ( te_spare_g01_tie_1 L_LO ) ( te_spare_g01_sdfrbpq_1_1 CLK ) ( te_spare_g01_sdfrbpq_1_1 RESET_B ) ( te_spare_g01_inv_1_0 A ) ( te_spare_g01_inv_1_1 A ) ( te_spare_g01_nand2_1_0 A ) ( te_spare_g01_nand2_1_0 B ) ( te_spare_g01_nand2_1_1 A ) ( te_spare_g01_nand2_1_1 B ) + USE SIGNAL ;
    - te_spare_g01_low_2 ( te_spare_g01_tie_2 L_LO ) ( te_spare_g01_nor2_1_0 A ) ( te_spare_g01_nor2_1_0 B ) ( te_spare_g01_nor2_1_1 A ) ( te_spare_g01_nor2_1_1 B ) ( te_spare_g01_nor3_1_0 A ) ( te_spare_g01_nor3_1_0 B ) ( te_spare_g01_nor3_1_0 C ) ( te_spare_g01_nor3_1_1 A ) + USE SIGNAL ;
    - te_spare_g01_low_3 ( te_spare_g01_tie_3 L_LO ) ( te_spare_g01_nor3_1_1 B ) ( te_spare_g01_nor3_1_1 C ) ( te_spare_g01_a21o_1_0 A1 ) ( te_spare_g01_a21o_1_0 A2 ) ( te_spare_g01_a21o_1_0 B1 ) ( te_spare_g01_o21ai_1_0 A1 ) ( te_spare_g01_o21ai_1_0 A2 ) ( te_spare_g01_o21ai_1_0 B1 ) + USE SIGNAL ;
    - te_spare_g01_low_4 ( te_spare_g01_tie_4 L_LO ) ( te_spare_g01_or2_1_0 A ) ( te_spare_g01_or2_1_0 B ) ( te_spare_g01_and2_1_0 A ) ( te_spare_g01_and2_1_0 B ) ( te_spare_g01_mux2_1_0 A0 ) ( te_spare_g01_mux2_1_0 A1 ) ( te_spare_g01_mux2_1_0 S ) ( te_spare_g01_mux2_1_1 A0 ) + USE SIGNAL ;
    - te_spare_g01_low_5 ( te_spare_g01_tie_5 L_LO ) ( te_spare_g01_mux2_1_1 A1 ) ( te_spare_g01_mux2_1_1 S ) ( te_spare_g01_buf_2_0 A ) ( te_spare_g01_buf_4_0 A ) + USE SIGNAL ;
    - te_spare_g02_low_0 ( te_spare_g02_tie_0 L_LO ) ( te_spare_g02_sdfrbpq_1_0 D ) ( te_spare_g02_sdfrbpq_1_0 SCD ) ( te_spare_g02_sdfrbpq_1_0 SCE ) ( te_spare_g02_sdfrbpq_1_0 CLK ) ( te_spare_g02_sdfrbpq_1_0 RESET_B ) ( te_spare_g02_sdfrbpq_1_1 D ) ( te_spare_g02_sdfrbpq_1_1 SCD ) ( te_spare_g02_sdfrbpq_1_1 SCE ) + USE SIGNAL ;
    - te_spare_g02_low_1 ( te_spare_g02_tie_1 L_LO ) ( te_spare_g02_sdfrbpq_1_1 CLK ) ( te_spare_g02_sdfrbpq_1_1 RESET_B ) ( te_spare_g02_inv_1_0 A ) ( te_spare_g02_inv_1_1 A ) ( te_spare_g02_nand2_1_0 A ) ( te_spare_g02_nand2_1_0 B ) ( te_spare_g02_nand2_1_1 A ) ( te_spare_g02_nand2_1_1 B ) + USE SIGNAL ;
    - te_spare_g02_low_2 ( te_spare_g02_tie_2 L_LO ) ( te_spare_g02_nor2_1_0 A ) ( te_spare_g02_nor2_1_0 B ) ( te_spare_g02_nor2_1_1 A ) ( te_spare_g02_nor2_1_1 B ) ( te_spare_g02_nor3_1_0 A ) ( te_spare_g02_nor3_1_0 B ) ( te_spare_g02_nor3_1_0 C ) ( te_spare_g02_nor3_1_1 A ) + USE SIGNAL ;
    - te_spare_g02_low_3 ( te_spare_g02_tie_3 L_LO ) ( te_spare_g02_nor3_1_1 B ) ( te_spare_g02_nor3_1_1 C ) ( te_spare_g02_a21o_1_0 A1 ) ( te_spare_g02_a21o_1_0 A2 ) ( te_spare_g02_a21o_1_0 B1 ) ( te_spare_g02_o21ai_1_0 A1 ) ( te_spare_g02_o21ai_1_0 A2 ) ( te_spare_g02_o21ai_1_0 B1 ) + USE SIGNAL ;
    - te_spare_g02_low_4 ( te_spare_g02_tie_4 L_LO ) ( te_spare_g02_or2_1_0 A ) ( te_spare_g02_or2_1_0 B ) ( te_spare_g02_and2_1_0 A ) ( te_spare_g02_and2_1_0 B ) ( te_spare_g02_mux2_1_0 A0 ) ( te_spare_g02_mux2_1_0 A1 ) ( te_spare_g02_mux2_1_0 S ) ( te_spare_g02_mux2_1_1 A0 ) + USE SIGNAL ;
    - te_spare_g02_low_5 ( te_spare_g02_tie_5 L_LO ) ( te_spare_g02_mux2_1_1 A1 ) ( te_spare_g02_mux2_1_1 S ) ( te_spare_g02_buf_2_0 A ) ( te_spare_g02_buf_4_0 A ) + USE SIGNAL ;
    - te_spare_g04_low_0 ( te_spare_g04_tie_0 L_LO ) ( te_spare_g04_sdfrbpq_1_0 D ) ( te_spare_g04_sdfrbpq_1_0 SCD ) ( te_spare_g04_sdfrbpq_1_0 SCE ) ( te_spare_g04_sdfrbpq_1_0 CLK ) ( te_spare_g04_sdfrbpq_1_0 RESET_B ) ( te_spare_g04_sdfrbpq_1_1 D ) ( te_spare_g04_sdfrbpq_1_1 SCD ) ( te_spare_g04_sdfrbpq_1_1 SCE ) + USE SIGNAL ;
    - te_spare_g04_low_1 ( te_spare_g04_tie_1 L_LO ) ( te_spare_g04_sdfrbpq_1_1 CLK ) ( te_spare_g04_sdfrbpq_1_1 RESET_B ) ( te_spare_g04_inv_1_0 A ) ( te_spare_g04_inv_1_1 A ) ( te_spare_g04_nand2_1_0 A ) ( te_spare_g04_nand2_1_0 B ) ( te_spare_g04_nand2_1_1 A ) ( te_spare_g04_nand2_1_1 B ) + USE SIGNAL ;
    - te_spare_g04_low_2 ( te_spare_g04_tie_2 L_LO ) ( te_spare_g04_nor2_1_0 A ) ( te_spare_g04_nor2_1_0 B ) ( te_spare_g04_nor2_1_1 A ) ( te_spare_g04_nor2_1_1 B ) ( te_spare_g04_nor3_1_0 A ) ( te_spare_g04_nor3_1_0 B ) ( te_spare_g04_nor3_1_0 C ) ( te_spare_g04_nor3_1_1 A ) + USE SIGNAL ;
    - te_spare_g04_low_3 ( te_spare_g04_tie_3 L_LO ) ( te_spare_g04_nor3_1_1 B ) ( te_spare_g04_nor3_1_1 C ) ( te_spare_g04_a21o_1_0 A1 ) ( te_spare_g04_a21o_1_0 A2 ) ( te_spare_g04_a21o_1_0 B1 ) ( te_spare_g04_o21ai_1_0 A1 ) ( te_spare_g04_o21ai_1_0 A2 ) ( te_spare_g04_o21ai_1_0 B1 ) + USE SIGNAL ;
    - te_spare_g04_low_4 ( te_spare_g04_tie_4 L_LO ) ( te_spare_g04_or2_1_0 A ) ( te_spare_g04_or2_1_0 B ) ( te_spare_g04_and2_1_0 A ) ( te_spare_g04_and2_1_0 B ) ( te_spare_g04_mux2_1_0 A0 ) ( te_spare_g04_mux2_1_0 A1 ) ( te_spare_g04_mux2_1_0 S ) ( te_spare_g04_mux2_1_1 A0 ) + USE SIGNAL ;
    - te_spare_g04_low_5 ( te_spare_g04_tie_5 L_LO ) ( te_spare_g04_mux2_1_1 A1 ) ( te_spare_g04_mux2_1_1 S ) ( te_spare_g04_buf_2_0 A ) ( te_spare_g04_buf_4_0 A ) + USE SIGNAL ;
    - te_spare_g05_low_0 ( te_spare_g05_tie_0 L_LO ) ( te_spare_g05_sdfrbpq_1_0 D ) ( te_spare_g05_sdfrbpq_1_0 SCD ) ( te_spare_g05_sdfrbpq_1_0 SCE ) ( te_spare_g05_sdfrbpq_1_0 CLK ) ( te_spare_g05_sdfrbpq_1_0 RESET_B ) ( te_spare_g05_sdfrbpq_1_1 D ) ( te_spare_g05_sdfrbpq_1_1 SCD ) ( te_spare_g05_sdfrbpq_1_1 SCE ) + USE SIGNAL ;
    - te_spare_g05_low_1 ( te_spare_g05_tie_1 L_LO ) ( te_spare_g05_sdfrbpq_1_1 CLK ) ( te_spare_g05_sdfrbpq_1_1 RESET_B ) ( te_spare_g05_inv_1_0 A ) ( te_spare_g05_inv_1_1 A ) ( te_spare_g05_nand2_1_0 A ) ( te_spare_g05_nand2_1_0 B ) ( te_spare_g05_nand2_1_1 A ) ( te_spare_g05_nand2_1_1 B ) + USE SIGNAL ;
    - te_spare_g05_low_2 ( te_spare_g05_tie_2 L_LO ) ( te_spare_g05_nor2_1_0 A ) ( te_spare_g05_nor2_1_0 B ) ( te_spare_g05_nor2_1_1 A ) ( te_spare_g05_nor2_1_1 B ) ( te_spare_g05_nor3_1_0 A ) ( te_spare_g05_nor3_1_0 B ) ( te_spare_g05_nor3_1_0 C ) ( te_spare_g05_nor3_1_1 A ) + USE SIGNAL ;
    - te_spare_g05_low_3 ( te_spare_g05_tie_3 L_LO ) ( te_spare_g05_nor3_1_1 B ) ( te_spare_g05_nor3_1_1 C ) ( te_spare_g05_a21o_1_0 A1 ) ( te_spare_g05_a21o_1_0 A2 ) ( te_spare_g05_a21o_1_0 B1 ) ( te_spare_g05_o21ai_1_0 A1 ) ( te_spare_g05_o21ai_1_0 A2 ) ( te_spare_g05_o21ai_1_0 B1 ) + USE SIGNAL ;
    - te_spare_g05_low_4 ( te_spare_g05_tie_4 L_LO ) ( te_spare_g05_or2_1_0 A ) ( te_spare_g05_or2_1_0 B ) ( te_spare_g05_and2_1_0 A ) ( te_spare_g05_and2_1_0 B ) ( te_spare_g05_mux2_1_0 A0 ) ( te_spare_g05_mux2_1_0 A1 ) ( te_spare_g05_mux2_1_0 S ) ( te_spare_g05_mux2_1_1 A0 ) + USE SIGNAL ;
    - te_spare_g05_low_5 ( te_spare_g05_tie_5 L_LO ) ( te_spare_g05_mux2_1_1 A1 ) ( te_spare_g05_mux2_1_1 S ) ( te_spare_g05_buf_2_0 A ) ( te_spare_g05_buf_4_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
