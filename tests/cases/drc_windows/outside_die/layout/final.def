VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drc_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 864 1080 N DO 340 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 864 1350 FS DO 340 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 864 1080 ) N ;
    - inverter INVx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - gate NAND2x1_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
