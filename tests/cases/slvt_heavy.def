VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rc_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) FS ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 540 270 ) N ;
    - u_b NAND2x1_ASAP7_75t_SL + PLACED ( 1080 270 ) N ;
    - u_c BUFx2_ASAP7_75t_SL + PLACED ( 1620 270 ) N ;
    - u_d AND2x2_ASAP7_75t_SL + PLACED ( 2160 270 ) N ;
    - u_e INVx2_ASAP7_75t_L + PLACED ( 540 540 ) FS ;
    - u_f NOR2x1_ASAP7_75t_L + PLACED ( 1080 540 ) FS ;
    - u_g BUFx4_ASAP7_75t_R + PLACED ( 1620 540 ) FS ;
    - u_h SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) FS ;
    - u_i OR2x2_ASAP7_75t_L + PLACED ( 3240 540 ) FS ;
    - u_j XOR2x1_ASAP7_75t_R + PLACED ( 3780 540 ) FS ;
END COMPONENTS
END DESIGN
