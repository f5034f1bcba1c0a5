VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 1620 ) ;
ROW ROW_0 asap7sc7p5t 270 270 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 270 540 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 270 810 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 270 1080 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - first DFFHQNx1_ASAP7_75t_L + PLACED ( 270 270 ) N ;
    - second DFFHQNx1_ASAP7_75t_L + PLACED ( 270 540 ) FS ;
    - third DFFHQNx1_ASAP7_75t_L + PLACED ( 270 810 ) N ;
    - fourth DFFHQNx1_ASAP7_75t_L + PLACED ( 270 1080 ) FS ;
    - tap TAPCELL_ASAP7_75t_L + FIXED ( 1350 270 ) N ;
    - fill FILLERxp5_ASAP7_75t_L + PLACED ( 1404 270 ) N ;
END COMPONENTS
END DESIGN
