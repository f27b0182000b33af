VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN track_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1311840 1047060 ) ;
COMPONENTS 13 ;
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
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1311480 523530 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1311480 520170 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + FIXED ( 1000000 1046700 ) N ;
    - scan_out + NET scan_out + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1311480 530250 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal1 ( -1100 -400000 ) ( 1100 400000 ) + FIXED ( 50000 420000 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + COMPONENT u_bank0 RECT ( 4800 813510 ) ( 700290 1043280 ) ;
    - PLACEMENT + COMPONENT u_bank1 RECT ( 4800 519740 ) ( 700290 759510 ) ;
    - PLACEMENT + COMPONENT u_bank2 RECT ( 4800 287550 ) ( 700290 527320 ) ;
    - PLACEMENT + COMPONENT u_bank3 RECT ( 4800 3780 ) ( 700290 233550 ) ;
END BLOCKAGES
END DESIGN
