VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN track_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400640 842940 ) ;
COMPONENTS 14 ;
    - u_bank0 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 619390 ) N ;
    - u_bank1 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 710350 619390 ) N ;
    - u_bank2 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 4800 3780 ) FS ;
    - u_bank3 RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 710350 3780 ) FS ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 100000 421470 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 130000 421470 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 160000 421470 ) N ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 190000 421470 ) N ;
    - flop4 sg13g2_sdfrbpq_1 + PLACED ( 220000 421470 ) N ;
    - flop5 sg13g2_sdfrbpq_1 + PLACED ( 250000 421470 ) N ;
    - flop6 sg13g2_sdfrbpq_1 + PLACED ( 280000 421470 ) N ;
    - flop7 sg13g2_sdfrbpq_1 + PLACED ( 310000 421470 ) N ;
    - gate0 sg13g2_nand2_1 + PLACED ( 400000 425250 ) N ;
    - gate_near_bank sg13g2_nand2_1 + PLACED ( 300000 611830 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1400280 421470 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1400280 418110 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1400280 424830 ) N ;
    - scan_out + NET scan_out + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + FIXED ( 1400280 428190 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal1 ( -1100 -400000 ) ( 1100 400000 ) + FIXED ( 50000 420000 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + COMPONENT u_bank0 RECT ( 4800 609390 ) ( 700290 839160 ) ;
    - PLACEMENT + COMPONENT u_bank1 RECT ( 700350 609390 ) ( 1395840 839160 ) ;
    - PLACEMENT + COMPONENT u_bank2 RECT ( 4800 3780 ) ( 700290 233550 ) ;
    - PLACEMENT + COMPONENT u_bank3 RECT ( 700350 3780 ) ( 1395840 233550 ) ;
END BLOCKAGES
END DESIGN
