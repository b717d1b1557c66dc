VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1460000 730000 ) ;
ROW ROW_0 CoreSite 2400 3780 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2400 7560 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2400 11340 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2400 15120 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 2400 18900 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 2400 22680 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 2400 26460 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 2400 30240 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 2400 34020 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 2400 37800 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 2400 41580 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 2400 45360 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 2400 49140 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 2400 52920 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 2400 56700 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 2400 60480 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 2400 64260 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 2400 68040 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 2400 71820 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 2400 75600 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 2400 79380 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 2400 83160 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 2400 86940 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 2400 90720 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 2400 94500 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 2400 98280 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 2400 102060 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 2400 105840 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 2400 109620 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 2400 113400 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 2400 117180 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 2400 120960 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 2400 124740 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 2400 128520 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 2400 132300 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 2400 136080 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 2400 139860 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 2400 143640 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 2400 147420 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 2400 151200 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 2400 154980 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 2400 158760 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 2400 162540 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 2400 166320 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 2400 170100 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 2400 173880 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 2400 177660 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 2400 181440 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 2400 185220 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 2400 189000 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 2400 192780 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 2400 196560 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 2400 200340 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 2400 204120 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 2400 207900 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 2400 211680 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 2400 215460 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 2400 219240 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 2400 223020 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 2400 226800 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 2400 230580 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 2400 234360 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 2400 238140 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 2400 241920 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 2400 245700 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 2400 249480 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 2400 253260 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 2400 257040 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 2400 260820 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 2400 264600 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 2400 268380 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 2400 272160 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 2400 275940 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 2400 279720 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 2400 283500 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 2400 287280 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 2400 291060 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 2400 294840 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 2400 298620 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 2400 302400 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 2400 306180 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 2400 309960 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 2400 313740 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 2400 317520 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 2400 321300 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 2400 325080 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 2400 328860 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 2400 332640 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 2400 336420 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 2400 340200 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 2400 343980 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 2400 347760 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 2400 351540 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 2400 355320 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 2400 359100 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 2400 362880 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 2400 366660 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 2400 370440 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 2400 374220 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 2400 378000 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 2400 381780 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 2400 385560 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 2400 389340 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 2400 393120 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 2400 396900 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 2400 400680 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 2400 404460 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 2400 408240 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 2400 412020 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 2400 415800 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 2400 419580 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 2400 423360 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 2400 427140 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 2400 430920 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 2400 434700 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 2400 438480 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 2400 442260 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 2400 446040 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 2400 449820 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 2400 453600 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 2400 457380 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 2400 461160 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 2400 464940 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 2400 468720 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 2400 472500 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 2400 476280 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 2400 480060 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 2400 483840 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 2400 487620 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 2400 491400 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 2400 495180 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 2400 498960 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 2400 502740 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 2400 506520 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 2400 510300 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 2400 514080 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 2400 517860 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 2400 521640 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 2400 525420 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 2400 529200 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 2400 532980 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 2400 536760 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 2400 540540 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 2400 544320 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 2400 548100 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 2400 551880 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 2400 555660 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 2400 559440 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 2400 563220 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 2400 567000 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 2400 570780 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 2400 574560 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 2400 578340 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 2400 582120 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 2400 585900 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 2400 589680 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 2400 593460 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 2400 597240 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 2400 601020 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 2400 604800 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 2400 608580 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 2400 612360 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 2400 616140 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 2400 619920 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 2400 623700 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 2400 627480 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 2400 631260 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 2400 635040 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 2400 638820 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 2400 642600 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 2400 646380 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 2400 650160 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 2400 653940 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 2400 657720 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 2400 661500 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 2400 665280 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 2400 669060 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 2400 672840 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 2400 676620 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 2400 680400 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 2400 684180 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 2400 687960 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 2400 691740 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 2400 695520 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 2400 699300 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 2400 703080 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 2400 706860 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 2400 710640 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 2400 714420 N DO 3031 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 2400 718200 FS DO 3031 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 2400 721980 N DO 3031 BY 1 STEP 480 0 ;
TRACKS X 480 DO 3041 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 1737 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 3041 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 1737 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 3041 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 1737 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 3041 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 1737 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 3041 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 1737 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 445 STEP 3280 LAYER TopMetal1 ;
TRACKS Y 1640 DO 222 STEP 3280 LAYER TopMetal1 ;
TRACKS X 2000 DO 365 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 182 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 8 ;
    - core_reg sg13g2_sdfrbpq_1 + PLACED ( 600000 400000 ) N ;
    - out_buf sg13g2_buf_1 + PLACED ( 700000 400000 ) N ;
    - rx_reg sg13g2_sdfrbpq_1 + PLACED ( 400000 142000 ) N ;
    - tie_1 sg13g2_tielo + PLACED ( 20000 700000 ) N ;
    - tie_2 sg13g2_tielo + PLACED ( 30000 700000 ) N ;
    - tie_3 sg13g2_tielo + PLACED ( 40000 700000 ) N ;
    - u_rx_buf_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2400 3780 ) N ;
    - u_tx_buf_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 715200 3780 ) N ;
END COMPONENTS
PINS 14 ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 199920 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 204960 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 210000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 215040 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 220080 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 225120 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 230160 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 235200 ) N ;
    - scan_out[0] + NET q1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 239820 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 244860 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 249900 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 254940 ) N ;
    - serdes_rx_data[0] + NET serdes_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 259980 ) N ;
    - serdes_rx_data[1] + NET serdes_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + PLACED ( 1459500 265020 ) N ;
END PINS
NETS 15 ;
    - cfg_ack ( PIN cfg_ack ) ( out_buf X ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( core_reg CLK ) + USE SIGNAL ;
    - q0 ( rx_reg Q ) ( core_reg SCD ) ( core_reg D ) + USE SIGNAL ;
    - q1 ( PIN scan_out[0] ) ( out_buf A ) ( core_reg Q ) + USE SIGNAL ;
    - rx_clk ( PIN rx_clk ) ( rx_reg CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( rx_reg SCE ) ( core_reg SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( rx_reg SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( tie_1 L_LO ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( tie_2 L_LO ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( tie_3 L_LO ) + USE SIGNAL ;
    - serdes_rx_data[0] ( PIN serdes_rx_data[0] ) ( rx_reg D ) + USE SIGNAL ;
    - serdes_rx_data[1] ( PIN serdes_rx_data[1] ) ( rx_reg RESET_B ) ( core_reg RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
