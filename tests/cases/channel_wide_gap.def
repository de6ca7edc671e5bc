VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rhone_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 702000 234090 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 13000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 13000 BY 1 STEP 54 0 ;
ROW ROW_864 asap7sc7p5t 0 233550 N DO 13000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_cluster0 rc_cluster + FIXED ( 10224 12150 ) N ;
    - u_cluster1 rc_cluster + FIXED ( 150240 12150 ) N ;
    - u_engine rc_engine + FIXED ( 291256 12150 ) N ;
    - u_cluster2 rc_cluster + FIXED ( 423738 12150 ) FN ;
    - u_cluster3 rc_cluster + FIXED ( 563760 12150 ) FN ;
END COMPONENTS
END DESIGN
