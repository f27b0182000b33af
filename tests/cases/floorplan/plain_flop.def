VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN track_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1261920 1088640 ) ;
COMPONENTS 14 ;
    - u_bank0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 865090 ) N ;
    - u_bank1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 549320 ) FS ;
    - u_bank2 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 319550 ) N ;
    - u_bank3 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 3780 ) FS ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 805490 544320 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 835490 544320 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 865490 544320 ) N ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 895490 544320 ) N ;
    - flop4 sg13g2_sdfrbpq_1 + PLACED ( 925490 544320 ) N ;
    - flop5 sg13g2_sdfrbpq_1 + PLACED ( 955490 544320 ) N ;
    - flop6 sg13g2_sdfrbpq_1 + PLACED ( 985490 544320 ) N ;
    - flop7 sg13g2_sdfrbpq_1 + PLACED ( 1015490 544320 ) N ;
    - gate0 sg13g2_nand2_1 + PLACED ( 900000 548100 ) N ;
    - flop_plain sg13g2_dfrbpq_1 + PLACED ( 1205490 544320 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1261560 544320 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1261560 540960 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1261560 547680 ) N ;
    - scan_out + NET scan_out + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1261560 551040 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal1 ( -1100 -400000 ) ( 1100 400000 ) + FIXED ( 50000 420000 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + COMPONENT u_bank0 RECT ( 4800 855090 ) ( 700290 1084860 ) ;
    - PLACEMENT + COMPONENT u_bank1 RECT ( 4800 539320 ) ( 700290 779090 ) ;
    - PLACEMENT + COMPONENT u_bank2 RECT ( 4800 309550 ) ( 700290 549320 ) ;
    - PLACEMENT + COMPONENT u_bank3 RECT ( 4800 3780 ) ( 700290 233550 ) ;
END BLOCKAGES
END DESIGN
