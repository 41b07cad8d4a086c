VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over_limit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 540 270 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
END COMPONENTS
END DESIGN
